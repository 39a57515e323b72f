# ============================================================================
# views.tcl  Abstract and timing view of a hardened level, one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
set block_views 1

load_stage $::env(VIEW_STAGE)
estimate_parasitics -placement

set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${top}_$view_corner -cell_name $top $views/${top}_$view_corner.lib
if {$view_corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
