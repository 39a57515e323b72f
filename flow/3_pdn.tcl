# ============================================================================
# 3_pdn.tcl  Power grid stage
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 2_floorplan
source $flow_dir/$level/pdn.tcl
check_supplies

save_stage 3_pdn
