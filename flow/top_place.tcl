# ============================================================================
# top_place.tcl  Repair, legal placement and placed timing of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_stitch
setup_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair: new cells join their neighbours' regions before each legalization
# ----------------------------------------------------------------------------
buffer_ports
repair_design
adopt_new_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup
adopt_new_cells
detailed_placement

# ----------------------------------------------------------------------------
# Checks and placed timing
# ----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies
check_constrained

report_stage top_place
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 1 \
        > $reports/top_place.$corner.paths.txt
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        >> $reports/top_place.$corner.paths.txt
}
save_stage top_place
