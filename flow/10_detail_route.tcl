# ============================================================================
# 10_detail_route.tcl  Detailed route on the global guides
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set clock_tree_built 1
load_stage 9_global_route
setup_layers
read_guides $out_dir/9_global_route.guide

# ----------------------------------------------------------------------------
# Route: every marker left stops the flow
# ----------------------------------------------------------------------------
set markers $reports/10_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_layer -verbose 1

set left [route_mend]
puts "detailed route: $left markers left"
if {$left} {
    write_db $out_dir/10_detail_route.failed.odb
    error "detailed route: $left markers left; see $markers"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
set faults [wiring_faults]
if {$faults} { error "detailed route: the wiring check found $faults faults" }

extract_routed $kit_dir/rcx_patterns.rules
report_stage 10_detail_route none
save_stage 10_detail_route
