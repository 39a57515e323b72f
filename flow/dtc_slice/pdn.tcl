# ============================================================================
# pdn.tcl  Slice power grid, M1 rails to M6 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell rails and straps
# ----------------------------------------------------------------------------
# The M5 pairs keep 0.3 um clear of every macro's pin edge, where the M4 pins
# leave the macro and would find no room for a via under a strap
set strap_pair 0.312
set strap_pitch 5.4
set core_x [ord::dbu_to_microns [[[block] getCoreArea] xMin]]
set pin_edges {}
foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend pin_edges [ord::dbu_to_microns [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]]
}
for {set strap_offset 0.300} {$strap_offset < $strap_pitch} {set strap_offset [expr {$strap_offset + 0.048}]} {
    set clear 1
    foreach edge $pin_edges {
        set into [expr {fmod($edge - $core_x - $strap_offset + 0.3, $strap_pitch)}]
        if {$into < 0} { set into [expr {$into + $strap_pitch}] }
        if {$into < $strap_pair + 0.6} { set clear 0 }
    }
    if {$clear} break
}
if {!$clear} { error "pdn: no M5 strap offset keeps clear of all macro pin edges" }

# The M2 rails double the M1 rails, so that the stacks up to M5 land on them
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros: the M5 straps cross them and drop onto their M4 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
