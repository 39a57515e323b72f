# ============================================================================
# 7_place.tcl  Repair, legalize and time the placed design
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 6_scan_stitch
setup_layers
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup
detailed_placement

check_placement -verbose
check_macros
check_supplies
check_constrained

report_stage 7_place
save_stage 7_place
