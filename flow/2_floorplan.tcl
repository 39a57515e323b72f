# ============================================================================
# 2_floorplan.tcl  Floorplan stage: outline, macros, taps and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan_cells.tcl

load_netlist
check_constrained

source $flow_dir/$level/floorplan.tcl
setup_layers
place_level_pins

check_macros
save_stage 2_floorplan
report_design_area
