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
# Supply pins of the abstract
# ----------------------------------------------------------------------------
# The writer blocks each layer in use over the whole slice, supply pins
# included, so a chip's router could not land on the M6 pins. The obstruction
# on that layer is rewritten as the slice less each supply pin grown by the
# spacing the layer asks of it. Every other shape of the slice on the layer
# stays blocked, even inside that margin, so no wire of the chip can go where
# the slice has metal.
proc cut_supply_pins_free {lef pin_layer} {
    set layer [[ord::get_db_tech] findLayer $pin_layer]
    set die [[block] getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        error "slice views: the die does not start at the origin, and the abstract's coordinates would not match"
    }

    # Supply pins and the margin each keeps
    set pins {}
    set margins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    set width  [expr {min([$box getDX], [$box getDY])}]
                    set length [expr {max([$box getDX], [$box getDY])}]
                    set spacing [$layer getSpacing $width $length]
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend margins [list [expr {max([$box xMin] - $spacing, 0)}] [expr {max([$box yMin] - $spacing, 0)}] \
                                          [expr {min([$box xMax] + $spacing, [$die xMax])}] \
                                          [expr {min([$box yMax] + $spacing, [$die yMax])}]]
                }
            }
        }
    }
    if {![llength $pins]} { error "slice views: no supply pin on $pin_layer" }

    # Every shape of the slice on the layer
    set shapes {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $layer} continue
                        lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } elseif {[$shape getTechLayer] eq $layer} {
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach box $boxes {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Cell and macro shapes on the layer are not read here, so none may exist
    foreach master [lsort -unique [lmap inst [[block] getInsts] { $inst getMaster }]] {
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} { error "slice views: [$master getName] has an obstruction on $pin_layer" }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} { error "slice views: [$master getName] has a pin on $pin_layer" }
                }
            }
        }
    }

    # Shapes that reach into a margin stay blocked, but for a pin's own metal
    set kept {}
    foreach rect $shapes {
        lassign $rect low_x low_y high_x high_y
        set inside 0
        foreach pin $pins {
            lassign $pin pin_low_x pin_low_y pin_high_x pin_high_y
            if {$low_x >= $pin_low_x && $high_x <= $pin_high_x && $low_y >= $pin_low_y && $high_y <= $pin_high_y} {
                set inside 1
                break
            }
        }
        if {$inside} continue
        foreach margin $margins {
            lassign $margin margin_low_x margin_low_y margin_high_x margin_high_y
            if {$low_x < $margin_high_x && $high_x > $margin_low_x && $low_y < $margin_high_y && $high_y > $margin_low_y} {
                lappend kept $rect
                break
            }
        }
    }

    # Column by column: open where a margin is and no kept shape, or on a pin
    set edges [list 0 [$die xMax]]
    foreach rect [concat $margins $pins $kept] {
        lappend edges [expr {max([lindex $rect 0], 0)}] [expr {min([lindex $rect 2], [$die xMax])}]
    }
    set edges [lsort -integer -unique $edges]
    set columns {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set open [spans_less [spans_within $margins $left $right] [spans_within $kept $left $right]]
        set open [spans_union [concat $open [spans_within $pins $left $right]]]
        set blocked [spans_less [list [list 0 [$die yMax]]] $open]
        if {[llength $columns] && [lindex $columns end 2] eq $blocked && [lindex $columns end 1] == $left} {
            lset columns end 1 $right
        } else {
            lappend columns [list $left $right $blocked]
        }
    }
    # Rectangles of one height that abut join, so that a kept shape splits
    # only the rows it stands in
    set pieces {}
    foreach column $columns {
        lassign $column left right blocked
        foreach span $blocked { lappend pieces [list {*}$span $left $right] }
    }
    set rects {}
    foreach piece [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $pieces]]] {
        lassign $piece low high left right
        set last [lindex $rects end]
        if {[llength $last] && [lindex $last 1] == $low && [lindex $last 3] == $high && [lindex $last 2] == $left} {
            lset rects end 2 $right
        } else {
            lappend rects [list $left $low $right $high]
        }
    }

    # The writer's single rectangle on the layer gives way to the cut one
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set obs [lsearch -exact $lines "  OBS"]
    set layer_line [lsearch -exact -start [expr {max($obs, 0)}] $lines "    LAYER $pin_layer ;"]
    set die_line [expr {$layer_line + 1}]
    set die_rect [lmap value [list 0 0 [$die xMax] [$die yMax]] { format %.10g [ord::dbu_to_microns $value] }]
    if {$obs < 0 || $layer_line < 0
        || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} [lindex $lines $die_line] -> x0 y0 x1 y1]
        || [list $x0 $y0 $x1 $y1] ne $die_rect
        || ![regexp {^\s+(LAYER|END)\M} [lindex $lines [expr {$die_line + 1}]]]} {
        error "slice views: the abstract has no single $pin_layer obstruction over the die to cut back"
    }
    set rect_lines [lmap rect $rects {
        format "     RECT  %s ;" [join [lmap value $rect { format %.10g [ord::dbu_to_microns $value] }]]
    }]
    set handle [open $lef w]
    puts -nonewline $handle [join [lreplace $lines $die_line $die_line {*}$rect_lines] "\n"]
    close $handle
    puts "slice views: [llength $pins] supply pins on $pin_layer cut free, [llength $kept] other $pin_layer shapes\
          within their margin kept blocked, $pin_layer obstruction in [llength $rects] rectangles"
}

# Y spans of the rectangles that cross the column from left to right
proc spans_within {rects left right} {
    set spans {}
    foreach rect $rects {
        lassign $rect low_x low_y high_x high_y
        if {$low_x < $right && $high_x > $left} { lappend spans [list $low_y $high_y] }
    }
    return [spans_union $spans]
}

proc spans_union {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

# Spans of the first list less those of the second, both merged and sorted
proc spans_less {spans cuts} {
    set result {}
    foreach span $spans {
        lassign $span low high
        foreach cut $cuts {
            lassign $cut cut_low cut_high
            if {$cut_high <= $low || $cut_low >= $high} continue
            if {$cut_low > $low} { lappend result [list $low $cut_low] }
            set low [expr {max($low, $cut_high)}]
        }
        if {$low < $high} { lappend result [list $low $high] }
    }
    return $result
}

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
    cut_supply_pins_free $view_dir/$top.lef M6
    note_view $view_dir/$top.lef lef [list "Written by flow/views.tcl from $view_stage" \
        "The M6 obstruction is cut back from the supply pins in post-processing, and covers every other M6 shape"]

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
