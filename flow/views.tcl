# ============================================================================
# views.tcl  Hand-off and timing views of the slice, one session each
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/view_common.tcl

set view_stage $::env(VIEW_STAGE)
set view_dir   $::env(VIEW_DIR)
set first      [lindex $::env(VIEW_CORNERS) 0]
file mkdir $view_dir

# The constraints leave out the input driver, which would count into every
# arc of a view
set block_views 1

set routed [expr {[regexp {^(\d+)_} $view_stage -> number] && $number >= 10}]

# ----------------------------------------------------------------------------
# Placed slice: early views on estimated wires, one corner a session
# ----------------------------------------------------------------------------
if {!$routed} {
    set view_corner $::env(VIEW_CORNER)
    set corners [list $view_corner]
    load_stage $view_stage
    estimate_parasitics -placement
    write_timing_model -library_name ${top}_$view_corner -cell_name $top $view_dir/${top}_$view_corner.lib
    if {$view_corner eq $first} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    }
    exit
}

set clock_tree_built 1

# ----------------------------------------------------------------------------
# Routed slice, layout session: wires, netlists, abstract, model constraints
# ----------------------------------------------------------------------------
# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same wires
if {[info exists ::env(VIEW_PART)] && $::env(VIEW_PART) eq "layout"} {
    set corners [list $first]
    load_stage $view_stage
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    foreach corner $::env(VIEW_CORNERS) {
        write_spef $view_dir/${top}_$corner.spef
    }

    write_verilog -remove_cells [concat [list $kit_tap] $filler_cells] $view_dir/$top.v
    write_verilog -include_pwr_gnd $view_dir/${top}_pg.v
    note_view $view_dir/$top.v verilog [list "Written by flow/views.tcl from $view_stage: taps and fillers left out"]
    note_view $view_dir/${top}_pg.v verilog [list "Written by flow/views.tcl from $view_stage: every cell, with supply pins"]

    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    note_view $view_dir/$top.lef lef [list "Written by flow/views.tcl from $view_stage"]

    # Functional constraints without the input driver, scan_en free so that
    # the shift paths keep their arcs: the views' own constraints
    write_sdc -no_timestamp $view_dir/${top}_model.sdc
    note_view $view_dir/${top}_model.sdc sdc \
        [list "Written by flow/views.tcl: functional constraints of the Liberty views, no input driver, scan_en free"]
    exit
}

# ----------------------------------------------------------------------------
# Routed slice, one mode: the project's constraints resolved on the tree and
# the extracted wires
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    unset block_views
    set corners [list $first]
    read_views
    read_db $out_dir/$view_stage.odb
    source $kit_rc_script
    read_spef $view_dir/${top}_$first.spef
    check_wires "slice $mode constraints"
    read_sdc constraints/${top}_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
    note_view $view_dir/${top}_$mode.sdc sdc [list "Written by flow/views.tcl: constraints/${top}_$mode.sdc resolved on the routed slice"]
    exit
}

# ----------------------------------------------------------------------------
# Routed slice, one corner: the Liberty view from the hand-off netlist, its
# wires and the views' constraints
# ----------------------------------------------------------------------------
# Each corner has a session of its own: with several loaded, the fast view
# would get the slow corner's clock-to-output
set view_corner $::env(VIEW_CORNER)
define_corners $view_corner
foreach file [concat [kit_cell_libs $view_corner] $kit_macro_libs] {
    read_liberty -corner $view_corner $file
}
read_verilog $view_dir/$top.v
link_design $top
read_sdc $view_dir/${top}_model.sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/${top}_$view_corner.spef
check_wires "slice $view_corner view"

set lib $view_dir/${top}_$view_corner.lib
write_timing_model -library_name ${top}_$view_corner -cell_name $top $lib
note_view $lib liberty [liberty_note flow/views.tcl $view_corner \
    "the routed netlist ${top}.v, its extracted wires ${top}_$view_corner.spef and ${top}_model.sdc"]
report_clock_latency -include_internal_latency -digits 1
