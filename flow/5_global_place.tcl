# ============================================================================
# 5_global_place.tcl  Global placement, pins placed between two passes
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 4_scan_swap
setup_layers

global_placement -skip_io -density $place_density
place_level_pins
global_placement -timing_driven -density $place_density

report_stage 5_global_place
save_stage 5_global_place
