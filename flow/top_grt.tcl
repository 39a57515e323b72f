# ============================================================================
# top_grt.tcl  Global route of the top, repair on its wires, route again
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
load_top_stage top_cts
setup_layers
set_signoff_aim -off
foreach {layers share} $grt_adjustment {
    set_global_routing_layer_adjustment $layers $share
}

# ----------------------------------------------------------------------------
# Route: any gcell edge over its adjusted capacity stops the flow
# ----------------------------------------------------------------------------
# The router accepts edges over the adjusted capacity while they have free
# tracks and lists them in the congestion report, so that is counted
proc overflow_edges {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set congestion $reports/top_grt_first.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
puts "global route: [overflow_edges $congestion] gcell edges over capacity"
report_stage top_grt_first global_routing

# ----------------------------------------------------------------------------
# Repair on the routed estimates, then route again whole
# ----------------------------------------------------------------------------
repair_design
# Setup repair keeps the tree as built: its last pass moved the clocks of
# late registers and left 4,478 hold misses behind it
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin
adopt_new_cells
detailed_placement

set congestion $reports/top_grt.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
set overflow [overflow_edges $congestion]
puts "global route: $overflow gcell edges over capacity after repair"
if {$overflow} { error "global route: $overflow gcell edges over capacity; see $congestion" }

check_placement -verbose
check_macros
check_supplies
check_top_constrained

report_stage top_grt global_routing
write_guides $out_dir/top_grt.guide
save_stage top_grt
