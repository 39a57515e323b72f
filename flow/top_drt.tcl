# ============================================================================
# top_drt.tcl  Detailed route of the top on the global guides
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
load_top_stage top_grt
setup_layers
plain_repair_timing
read_guides $out_dir/top_grt.guide

# ----------------------------------------------------------------------------
# Route: every marker left stops the flow
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
set markers $reports/top_drt.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

set left [route_mend]
puts "detailed route: $left markers left"
if {$left} {
    write_db $out_dir/top_drt.failed.odb
    error "detailed route: $left markers left; see $markers"
}

set faults [wiring_faults]
if {$faults} { error "detailed route: the wiring check found $faults faults" }

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_routed $kit_dir/rcx_patterns.rules
report_stage top_drt none
save_stage top_drt
