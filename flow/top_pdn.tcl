# ============================================================================
# top_pdn.tcl  Power grid of the top: rails, straps, mesh and slice stacks
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top's own area: rails, M3 and M6 straps
# ----------------------------------------------------------------------------
# The slices' obstructions cut the M3 and M6 straps. The rails join the M3
# straps by V2 alone, so the straps take no M4 track. M5 straps took one in
# each row: at the kit's global-route adjustment every M5 strap column in
# the spine stood at 94% of M4, and the spine overflowed there.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m3_offset [m3_offset]
add_pdn_stripe -grid top -layer M3 -width $m3_width -spacing $m3_spacing -pitch $m3_pitch -offset $m3_offset

# The M6 pairs keep strap_edge_clearance from the north and south edges,
# where the APB and test pins come in on M5 and M7: a strap at the north
# edge left 44 router markers between those pins' vias and VSS
set die_h [ord::dbu_to_microns [[[block] getDieArea] dy]]
set m6_pitch 8.64
set m6_width 0.288
set m6_spacing 4.032
set m6_offset [strap_offset $die_h $m6_width $m6_spacing $m6_pitch 0.064]
puts "pdn: M3 straps from $m3_offset um, M6 straps from $m6_offset um"
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# ----------------------------------------------------------------------------
# Mesh over the whole die
# ----------------------------------------------------------------------------
# M7 straps join the M6 straps and slice pins to the mesh. A stack from M6
# straight to M9 leaves an M7 pad as wide as the M9 strap, over the deck's
# M7 maximum.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m7_spacing   [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# A pair of M7 straps on each slice column's centre line. Sign-off sinks a
# slice's current at the middle of each of its M6 pins, and the thin pins
# then carried it up to 14 um from the nearest strap: 14 of the 24 mV of
# drop at the top.
set dbu [[block] getDbUnitsPerMicron]
set centres {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "dtc_slice"} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centres [lsort -real -unique $centres]
set column_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set centre_spacing [expr {2 * $centre_strap_offset - $m7_width}]
puts "pdn: slice centre straps from [lindex $centres 0] um, every $column_pitch um"
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $centre_spacing -pitch $column_pitch \
    -offset [expr {[lindex $centres 0] - $centre_strap_offset}]

# VDD straps by the west edge, where the pattern leaves VDD further out
# than VSS (top_settings.tcl, west_vdd_m3 and west_vdd_m7)
if {$west_vdd_m3 < $strap_edge_clearance} {
    error "pdn: west VDD M3 strap at $west_vdd_m3 um lies within $strap_edge_clearance um of the edge"
}
add_pdn_stripe -grid top -layer M3 -nets VDD -width $m3_width -pitch $m3_pitch -number_of_straps 1 \
    -offset $west_vdd_m3
add_pdn_stripe -grid top -layer M7 -nets VDD -width $m7_width -pitch $m7_pitch -number_of_straps 1 \
    -offset $west_vdd_m7
puts "pdn: west edge VDD straps at $west_vdd_m3 um (M3) and $west_vdd_m7 um (M7)"

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
# One row of cuts from M3 to M6: the full stack's M4 and M5 pads, 0.288 um
# high, closed the spine's M4 at every crossing
add_pdn_connect -grid top -layers {M3 M6} -max_rows 1
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ----------------------------------------------------------------------------
# Slices: their M6 supply pins to the M7 straps
# ----------------------------------------------------------------------------
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dtc_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m7_cut_pitch

pdngen
check_supplies

save_stage top_pdn
