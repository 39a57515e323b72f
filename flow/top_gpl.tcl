# ============================================================================
# top_gpl.tcl  Global placement of the top within its unit regions
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_swap
setup_layers

# The routability pass reads the router's layer adjustments: it is given the
# spine route check's, so that it spreads the cells for the routing that the
# check judges
set_global_routing_layer_adjustment $route_layers $route_adjustment

# Timing-driven placement adds buffers that join no region, so it runs only
# where some rows are left free of fences; repair follows in top_place
if {[all_rows_fenced]} {
    global_placement -density $place_density -routability_driven
} else {
    global_placement -density $place_density -routability_driven -timing_driven
}

report_stage top_gpl
save_stage top_gpl
