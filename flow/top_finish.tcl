# ============================================================================
# top_finish.tcl  Antennas, fillers and the final views of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
load_top_stage top_eco
setup_layers
plain_repair_timing
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Antennas: repaired and routed again while any are found
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/top_finish.antennas.rpt]
if {$antennas} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/top_finish.drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    set left [route_mend]
    if {$left} { error "finish: $left markers left after the antenna repair" }
    set antennas [check_antennas -report_file $reports/top_finish.antennas.rpt]
    if {$antennas} { error "finish: $antennas antenna violations left" }
}
puts "finish: no antenna violation"

# ----------------------------------------------------------------------------
# Taps and fillers
# ----------------------------------------------------------------------------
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
check_top_constrained

set fillers 0
foreach inst [[block] getInsts] {
    if {[matches_any [[$inst getMaster] getName] $filler_cells]} { incr fillers }
}
puts "finish: $taps taps, $fillers fillers"

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
set faults [wiring_faults]
if {$faults} { error "finish: the wiring check found $faults faults" }
write_db  $out_dir/top_finish.odb
write_def $out_dir/top_finish.def
write_verilog -remove_cells [concat [list $kit_tap] $filler_cells] $out_dir/top_finish.v

extract_routed $kit_dir/rcx_patterns.rules
report_stage top_finish none
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 1 \
        > $reports/top_finish.$corner.paths.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end -digits 1 \
        >> $reports/top_finish.$corner.paths.txt
}
