# ============================================================================
# top_views.tcl  Hand-off views of the routed top, one session each
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode, as the project states them, resolved on the
# built tree and extracted wires; the flow's own relaxation of scan_en is
# left out
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_views
    read_db $out_dir/top_finish.odb
    source $kit_rc_script
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
    read_sdc constraints/${top}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
} else {
    # ------------------------------------------------------------------------
    # Parasitics of one corner, and the netlist and abstract once
    # ------------------------------------------------------------------------
    set view_corner $::env(VIEW_CORNER)
    set corners [list $view_corner]
    load_top_stage top_finish
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $view_dir/${top}_$view_corner.spef

    if {$view_corner eq $::env(VIEW_FIRST)} {
        write_verilog -remove_cells [concat [list $kit_tap] $filler_cells] $view_dir/$top.v
        write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    }
}
