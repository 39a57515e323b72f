# ============================================================================
# 9_global_route.tcl  Global route, repair on its wires, route again
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set clock_tree_built 1
load_stage 8_cts
setup_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}

# ----------------------------------------------------------------------------
# Route: any gcell edge over its adjusted capacity stops the flow
# ----------------------------------------------------------------------------
# The router accepts edges over the adjusted capacity while they have free
# tracks, and lists them in the congestion report, so that is counted
proc overflow_edges {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set congestion $reports/9_congestion_first.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
set overflow [overflow_edges $congestion]
puts "global route: $overflow gcell edges over capacity"
report_stage 9_global_route_first global_routing

# ----------------------------------------------------------------------------
# Repair on the routed estimates, then route again
# ----------------------------------------------------------------------------
# The nets are all routed again afterwards: incremental routing left
# overflow that a whole route clears
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement

set congestion $reports/9_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
set overflow [overflow_edges $congestion]
puts "global route: $overflow gcell edges over capacity after repair"
if {$overflow} { error "global route: $overflow gcell edges over capacity; see $congestion" }

check_placement -verbose
check_supplies
check_constrained

report_stage 9_global_route global_routing
write_guides $out_dir/9_global_route.guide
save_stage 9_global_route
