# ============================================================================
# views.tcl  Abstract and timing view of a hardened level, one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output
set view_corner $::env(VIEW_CORNER)
set view_stage  $::env(VIEW_STAGE)
set corners [list $view_corner]
set block_views 1

# A routed stage is timed on its tree and its extracted wires
set routed [expr {[regexp {^(\d+)_} $view_stage -> number] && $number >= 10}]
if {$routed} { set clock_tree_built 1 }

load_stage $view_stage
# Without -for_timing the timer would not see the extracted wires, and the
# views would put the slice's clock-to-output about 300 ps early
if {$routed} {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

set views $out_dir/views
if {[info exists ::env(VIEW_DIR)]} { set views $::env(VIEW_DIR) }
file mkdir $views
write_timing_model -library_name ${top}_$view_corner -cell_name $top $views/${top}_$view_corner.lib

if {$view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    if {$routed} {
        write_spef $views/$top.spef
        write_sdc -no_timestamp $views/$top.sdc
        write_verilog -remove_cells [concat [list $kit_tap] $filler_cells] $views/$top.v
    }
}
