# ============================================================================
# top_slice_views.tcl  Slice timing views from its hand-off netlist and wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set corner $::env(VIEW_CORNER)
set slice_views $::env(TOP_SLICE_VIEWS)

# One corner a session, so that the view gets its own corner's delays
define_corners $corner
foreach file [concat [kit_cell_libs $corner] $kit_macro_libs] {
    read_liberty -corner $corner $file
}
read_verilog $slice_views/dtc_slice.v
link_design dtc_slice

# The hand-off constraints carry no driving cell on the inputs, which would
# count into every arc of the view
read_sdc $slice_views/dtc_slice.sdc
set_propagated_clock [all_clocks]

# The model must see the routed wires: the hand-off views were written from
# a timer that had none, and put the clock to rs_read_rseq[4] at 345 ps
# where the netlist with its parasitics takes 637 ps
read_spef $slice_views/dtc_slice.spef
lassign [unannotated_loaded_drivers] missing partial
if {[llength $missing] || [llength $partial]} {
    error "slice views: [llength $missing] drivers with loads have no parasitics and [llength $partial] have them in part, such as [lrange [concat $missing $partial] 0 4]"
}

write_timing_model -library_name dtc_slice_$corner -cell_name dtc_slice $slice_views/dtc_slice_$corner.lib
report_clock_latency -include_internal_latency -digits 1
