# ============================================================================
# 11_finish.tcl  Antennas, fillers, taps and the final views
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan_cells.tcl

set clock_tree_built 1
load_stage 10_detail_route
setup_layers

# ----------------------------------------------------------------------------
# Antennas: repaired and routed again while any are found
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/11_antennas.rpt]
if {$antennas} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/11_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_layer -verbose 1
    set left [route_mend]
    if {$left} { error "finish: $left markers left after the antenna repair" }
    set antennas [check_antennas -report_file $reports/11_antennas.rpt]
    if {$antennas} { error "finish: $antennas antenna violations left" }
}
puts "finish: no antenna violation"

# ----------------------------------------------------------------------------
# Taps and fillers
# ----------------------------------------------------------------------------
# Every row keeps the taps of the floorplan, so each cell lies within reach
# of one; a missing tap is an error here rather than at sign-off
set taps 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $kit_tap} { incr taps }
}
if {!$taps} { error "finish: the layout has no tap cells" }

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros
check_constrained

set fillers 0
foreach inst [[block] getInsts] {
    if {[matches_any [[$inst getMaster] getName] $filler_cells]} { incr fillers }
}
puts "finish: $taps taps, $fillers fillers"

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
set faults [wiring_faults]
if {$faults} { error "finish: the wiring check found $faults faults" }
extract_routed $kit_dir/rcx_patterns.rules
report_stage 11_finish none

write_db  $out_dir/11_finish.odb
write_def $out_dir/11_finish.def
write_verilog -remove_cells [concat [list $kit_tap] $filler_cells] $out_dir/11_finish.v
