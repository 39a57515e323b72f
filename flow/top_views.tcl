# ============================================================================
# top_views.tcl  Hand-off views of the routed top, one session each
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl
source $flow_dir/view_common.tcl

set view_dir $::env(VIEW_DIR)
set first    [lindex $::env(VIEW_CORNERS) 0]
file mkdir $view_dir
set clock_tree_built 1

# ----------------------------------------------------------------------------
# Layout session: wires, netlists and abstract
# ----------------------------------------------------------------------------
# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same wires
if {[info exists ::env(VIEW_PART)] && $::env(VIEW_PART) eq "layout"} {
    set corners [list $first]
    load_top_stage top_finish
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    foreach corner $::env(VIEW_CORNERS) {
        write_spef $view_dir/${top}_$corner.spef
    }

    write_verilog -remove_cells [concat [list $kit_tap] $filler_cells] $view_dir/$top.v
    write_verilog -include_pwr_gnd $view_dir/${top}_pg.v
    note_view $view_dir/$top.v verilog [list "Written by flow/top_views.tcl from top_finish: taps and fillers left out"]
    note_view $view_dir/${top}_pg.v verilog [list "Written by flow/top_views.tcl from top_finish: every cell, with supply pins"]

    # Bumps land on the M9 straps, so each strap of a supply net becomes a
    # port of that net's pin. The ports stay in this session, which saves no
    # database.
    set landing M9
    set landing_layer [[ord::get_db_tech] findLayer $landing]
    set straps {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set bterm [[block] findBTerm [$net getName]]
        if {$bterm eq "NULL"} { error "top views: supply net [$net getName] has no pin" }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $landing_layer} continue
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $landing_layer {*}$box
                $bpin setPlacementStatus FIRM
                set width  [expr {min([$sbox getDX], [$sbox getDY])}]
                set length [expr {max([$sbox getDX], [$sbox getDY])}]
                lappend straps [list $box [$landing_layer getSpacing $width $length]]
            }
        }
    }
    if {![llength $straps]} { error "top views: no supply strap on $landing" }
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef

    # M9 obstruction cut back from the straps, in post-processing of the text.
    # The writer blocks M9 over the whole die, pins included, and a chip's
    # router may find no access to a pin that an obstruction of its own layer
    # covers. Each
    # strap is cut out with the spacing that the layer asks of a strap of its
    # width and length, so that a landing within the strap keeps its spacing
    # to the obstruction and no wire of another net fits beside it.
    set handle [open $view_dir/$top.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set obs [lsearch -exact $lines "  OBS"]
    set layer_line [lsearch -exact -start [expr {max($obs, 0)}] $lines "    LAYER $landing ;"]
    set die_line [expr {$layer_line + 1}]
    if {$obs < 0 || $layer_line < 0
        || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} [lindex $lines $die_line] -> x0 y0 x1 y1]
        || ![regexp {^\s+(LAYER|END)\M} [lindex $lines [expr {$die_line + 1}]]]} {
        error "top views: the abstract has no single $landing obstruction to cut back"
    }
    lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1

    set holes {}
    set edges [list $x0 $x1]
    foreach strap $straps {
        lassign $strap box spacing
        lassign $box low_x low_y high_x high_y
        set hole [list [expr {max($low_x - $spacing, $x0)}] [expr {max($low_y - $spacing, $y0)}] \
                       [expr {min($high_x + $spacing, $x1)}] [expr {min($high_y + $spacing, $y1)}]]
        lappend holes $hole
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }

    # Column by column between the holes' edges, whatever lies outside them
    set rects {}
    set edges [lsort -integer -unique $edges]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole low_x low_y high_x high_y
            if {$low_x < $right && $high_x > $left} { lappend spans [list $low_y $high_y] }
        }
        set y $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} { lappend rects [list $left $y $right $low] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} { lappend rects [list $left $y $right $y1] }
    }
    set rect_lines [lmap rect $rects {
        format "     RECT  %s ;" [join [lmap value $rect { format %.10g [ord::dbu_to_microns $value] }]]
    }]
    set handle [open $view_dir/$top.lef w]
    puts -nonewline $handle [join [lreplace $lines $die_line $die_line {*}$rect_lines] "\n"]
    close $handle
    puts "top views: [llength $straps] $landing supply straps as pins, $landing obstruction in [llength $rects] rectangles"

    note_view $view_dir/$top.lef lef [list "Written by flow/top_views.tcl from top_finish" \
        "Supply pins carry every $landing strap, and the $landing obstruction is cut back from them in post-processing"]
    exit
}

# ----------------------------------------------------------------------------
# One mode: the project's constraints resolved on the tree and the wires.
# Mode "model" gives the Liberty views' own constraints.
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set corners [list $first]
    read_views
    read_db $out_dir/top_finish.odb
    source $kit_rc_script
    read_spef $view_dir/${top}_$first.spef
    check_wires "top $mode constraints"

    if {$mode ne "model"} {
        read_sdc constraints/${top}_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/${top}_$mode.sdc
        note_view $view_dir/${top}_$mode.sdc sdc [list "Written by flow/top_views.tcl: constraints/${top}_$mode.sdc resolved on the routed top"]
        exit
    }

    # The input driver would count into every arc of a view, and the top's
    # constraints set it without a switch: read a copy without those lines.
    # scan_en stays free, as in the layout stages, so the shift paths keep
    # their arcs.
    set handle [open constraints/${top}_func.sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} {
        error "top views: constraints/${top}_func.sdc has no set_driving_cell line to leave out"
    }
    set copy $out_dir/reports/${top}_func_no_driver.sdc
    set handle [open $copy w]
    puts $handle [join $kept "\n"]
    close $handle

    read_sdc $copy
    unset_case_analysis [get_ports $scan_enable]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/${top}_model.sdc
    note_view $view_dir/${top}_model.sdc sdc \
        [list "Written by flow/top_views.tcl: functional constraints of the Liberty views, no input driver, scan_en free"]
    exit
}

# ----------------------------------------------------------------------------
# One corner: the Liberty view from the hand-off netlist, its wires and the
# views' constraints, the slices timed by their own views of that corner
# ----------------------------------------------------------------------------
set view_corner $::env(VIEW_CORNER)
define_corners $view_corner
foreach file [concat [kit_cell_libs $view_corner] $kit_macro_libs] {
    read_liberty -corner $view_corner $file
}
foreach block $blocks {
    read_liberty -corner $view_corner [dict get [lindex $block 2] $view_corner]
}
read_verilog $view_dir/$top.v
link_design $top
read_sdc $view_dir/${top}_model.sdc
set_propagated_clock [all_clocks]
read_spef $view_dir/${top}_$view_corner.spef
check_wires "top $view_corner view"

set lib $view_dir/${top}_$view_corner.lib
write_timing_model -library_name ${top}_$view_corner -cell_name $top $lib
note_view $lib liberty [concat [liberty_note flow/top_views.tcl $view_corner \
    "the routed netlist ${top}.v, its extracted wires ${top}_$view_corner.spef and ${top}_model.sdc"] \
    [list "The eight slices are timed by the slice's own Liberty view of this corner."]]
report_clock_latency -include_internal_latency -digits 1
