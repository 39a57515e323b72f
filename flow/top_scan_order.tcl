# ============================================================================
# top_scan_order.tcl  Top scan chains ordered along the built clock trees
# ============================================================================

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
# Port buffers are kept; the other buffers of a shift path go with its link
proc chain_buffer {inst} {
    expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Scan loads of a net, through buffers: flop SI pins, slice scan inputs and
# output ports
proc scan_loads {net} {
    global scan_in_port
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop [$master getName]]} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [regexp "^$scan_in_port\\\[(\\d+)\\\]\$" $pin -> bit]} {
                lappend found [list block $inst $bit]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend todo $out }
            }
        }
    }
    return $found
}

# Slices and top flops of a chain, from its scan input to its scan output
proc trace_chain {index} {
    global scan_in_port scan_out_port
    set bterm [[block] findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan order: chain $index has no $scan_in_port\[$index\]" }
    set net [$bterm getNet]
    set slices {}
    set flops {}
    array set seen {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "scan order: chain $index has [llength $loads] scan loads on [$net getName]"
        }
        lassign [lindex $loads 0] kind object bit
        if {$kind eq "port"} {
            if {[$object getName] ne "$scan_out_port\[$index\]"} {
                error "scan order: chain $index ends at [$object getName]"
            }
            break
        }
        if {[info exists seen($object)]} { error "scan order: chain $index passes [$object getName] twice" }
        set seen($object) 1
        if {$kind eq "block"} {
            if {[llength $flops]} { error "scan order: chain $index enters [$object getName] after a top flop" }
            lappend slices [$object getName]
            set net [[$object findITerm "$scan_out_port\[$bit\]"] getNet]
        } else {
            lappend flops $object
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} { error "scan order: chain $index is open after [$object getName]" }
    }
    return [list $slices $flops]
}

# Net that feeds the chain's first top flop, behind any link buffers
proc chain_source {first} {
    set net [[$first findITerm SI] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![chain_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Terminal that the chain's last top flop drives: the port buffer's input,
# or the port itself
proc chain_sink {index} {
    global scan_out_port
    set bterm [[block] findBTerm "$scan_out_port\[$index\]"]
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} { return [$inst findITerm A] }
        set net [[$inst findITerm A] getNet]
    }
    return $bterm
}

# Location of a terminal, in um
proc terminal_um {terminal} {
    if {[string match *dbBTerm* $terminal]} {
        lassign [$terminal getFirstPinLocation] ok x y
    } else {
        lassign [$terminal getAvgXY] ok x y
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set chain_count 0
set chain_domain {}
foreach {clock count} $scan_chains {
    for {set k 0} {$k < $count} {incr k} { lappend chain_domain $clock }
    incr chain_count $count
}
set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] slices flops
    if {![llength $flops]} { error "scan order: chain $index holds no top flop" }
    lappend stitched [list $slices $flops [chain_source [lindex $flops 0]] [chain_sink $index]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Each clock net, from the clock port down through buffers, inverters and
# clock gates: its scan flops, the nets below it, its parent and its depth
proc walk_tree {root} {
    global tree_flops tree_children tree_parent tree_depth
    set tree_parent($root) ""
    set tree_depth($root) 0
    set order {}
    set todo [list $root]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[info exists tree_children($net)]} { error "scan order: clock net [$net getName] is reached twice" }
        lappend order $net
        set tree_flops($net) {}
        set tree_children($net) {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set out "NULL"
            if {[is_scan_flop $master]} {
                if {$pin eq "CLK"} { lappend tree_flops($net) $inst }
                continue
            } elseif {[string match ICG* $master]} {
                if {$pin eq "CLK"} { set out [[$inst findITerm GCLK] getNet] }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out [[$inst findITerm Y] getNet]
            }
            if {$out eq "NULL"} continue
            lappend tree_children($net) $out
            set tree_parent($out) $net
            set tree_depth($out) [expr {$tree_depth($net) + 1}]
            lappend todo $out
        }
    }
    return $order
}

proc place_um {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place and late clock arrival (slow corner) of each flop, and the count,
# centre and mean arrival of each subtree's flops
proc measure_tree {order} {
    global tree_flops tree_children flop_place flop_arrival subtree
    foreach net [lreverse $order] {
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        set sum_arrival 0.0
        foreach inst $tree_flops($net) {
            set flop_place($inst) [place_um $inst]
            set flop_arrival($inst) [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            incr count
            set sum_x [expr {$sum_x + [lindex $flop_place($inst) 0]}]
            set sum_y [expr {$sum_y + [lindex $flop_place($inst) 1]}]
            set sum_arrival [expr {$sum_arrival + $flop_arrival($inst)}]
        }
        foreach child $tree_children($net) {
            lassign $subtree($child) child_count x y arrival
            incr count $child_count
            set sum_x [expr {$sum_x + $x * $child_count}]
            set sum_y [expr {$sum_y + $y * $child_count}]
            set sum_arrival [expr {$sum_arrival + $arrival * $child_count}]
        }
        if {$count} {
            set subtree($net) [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
                                   [expr {$sum_arrival / $count}]]
        } else {
            set subtree($net) {0 0.0 0.0 0.0}
        }
    }
}

# Levels from two flops' clock nets up to the net they share: 0 on one leaf
proc levels_apart {first second} {
    global tree_parent tree_depth
    set a [[$first findITerm CLK] getNet]
    set b [[$second findITerm CLK] getNet]
    if {![info exists tree_depth($a)] || ![info exists tree_depth($b)]} { return -1 }
    set up 0
    while {$tree_depth($a) > $tree_depth($b)} { set a $tree_parent($a); incr up }
    while {$tree_depth($b) > $tree_depth($a)} { set b $tree_parent($b) }
    while {$a ne $b} {
        set a $tree_parent($a)
        set b $tree_parent($b)
        incr up
    }
    return $up
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Depth first through the tree, so that a subtree's flops are consecutive
# and a chain leaves each net once. At each net the next flop or subtree is
# the nearest one, where stepping to one clocked later than the flop before
# costs scan_order_late_cost um of wire a ps: on the shift path that step
# is skew against hold.
proc order_net {net} {
    global tree_flops tree_children flop_place flop_arrival subtree scan_order_late_cost
    global walk_at walk_arrival walk_order
    set items {}
    foreach inst $tree_flops($net) {
        lappend items [list flop $inst {*}$flop_place($inst) $flop_arrival($inst)]
    }
    foreach child $tree_children($net) {
        lassign $subtree($child) count x y arrival
        if {$count} { lappend items [list net $child $x $y $arrival] }
    }
    while {[llength $items]} {
        lassign $walk_at at_x at_y
        set best 0
        set best_cost ""
        set at 0
        foreach item $items {
            lassign $item kind object x y arrival
            set cost [expr {abs($x - $at_x) + abs($y - $at_y) \
                            + $scan_order_late_cost * max(0.0, $arrival - $walk_arrival)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $at
                set best_cost $cost
            }
            incr at
        }
        lassign [lindex $items $best] kind object x y arrival
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend walk_order $object
            set walk_at [list $x $y]
            set walk_arrival $arrival
        } else {
            order_net $object
        }
    }
}

# Chains are cut from the domain's order at their old lengths. A cut after a
# synchronizer's first stage takes the nearest single flop before it into
# the next chain, so that the pair closes the chain.
proc cut_chains {order lengths} {
    global sync_first_stage sync_second_stage
    set chains {}
    foreach length $lengths {
        set last [lindex $order $length-1]
        if {[matches_any [$last getName] $sync_first_stage]} {
            set single -1
            for {set at [expr {$length - 2}]} {$at >= 0} {incr at -1} {
                set name [[lindex $order $at] getName]
                set first_name [string map [lreverse $sync_second_stage] $name]
                if {![matches_any $name $sync_first_stage] && ![matches_any $first_name $sync_first_stage]} {
                    set single $at
                    break
                }
            }
            if {$single < 0} { error "scan order: no single flop ahead of [$last getName]" }
            set moved [lindex $order $single]
            set order [linsert [lreplace $order $single $single] $length $moved]
        }
        lappend chains [lrange $order 0 $length-1]
        set order [lrange $order $length end]
    }
    if {[llength $order]} { error "scan order: [llength $order] flops left over" }
    return $chains
}

set ordered [lrepeat $chain_count {}]
foreach {clock count} $scan_chains {
    set indices [lsearch -all -exact $chain_domain $clock]
    set members {}
    foreach index $indices { lappend members {*}[lindex $stitched $index 1] }

    set root [[[block] findBTerm $clock] getNet]
    set order [walk_tree $root]
    set domain {}
    foreach net $order { lappend domain {*}$tree_flops($net) }
    if {[lsort $domain] ne [lsort $members]} {
        error "scan order: the chains of $clock hold [llength $members] flops, its tree [llength $domain]"
    }
    if {[llength [lsort -unique [lmap inst $domain { falls [[$inst getMaster] getName] }]]] > 1} {
        error "scan order: $clock clocks flops on both edges, which would need a lockup latch"
    }
    measure_tree $order

    # The walk starts at the first chain's source
    set source [lindex $stitched [lindex $indices 0] 2]
    set driver [net_driver $source]
    set walk_at [terminal_um [expr {$driver ne "" ? $driver : [lindex [$source getBTerms] 0]}]]
    set walk_arrival 1e9
    set walk_order {}
    order_net $root

    set stops [keep_synchronizers [lmap inst $walk_order { list flop $inst }]]
    set lengths [lmap index $indices { llength [lindex $stitched $index 1] }]
    foreach index $indices chain [cut_chains [lmap stop $stops { lindex $stop 1 }] $lengths] {
        lset ordered $index $chain
    }
}

# ----------------------------------------------------------------------------
# Measures of an order
# ----------------------------------------------------------------------------
# Leaf changes, those to a later leaf, levels apart, and wire from the
# chain's source through its flops to its sink
proc order_measures {chains sources sinks} {
    global flop_place flop_arrival
    set changes 0
    set later 0
    set wire 0.0
    set apart [dict create]
    foreach chain $chains source $sources sink $sinks {
        foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
            set up [levels_apart $first $second]
            if {$up} {
                incr changes
                if {$flop_arrival($second) > $flop_arrival($first)} { incr later }
            }
            dict incr apart [expr {min($up, 8)}]
        }
        set places [concat [list $source] [lmap inst $chain { set flop_place($inst) }] [list $sink]]
        foreach from [lrange $places 0 end-1] to [lrange $places 1 end] {
            set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        }
    }
    list $changes $later $wire $apart
}

proc shift_hold_ends {} {
    global hold_margin
    set count 0
    set need 0.0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        if {![string match */SI [get_full_name [get_property $path endpoint]]]} continue
        incr count
        set need [expr {$need + $hold_margin - [get_property $path slack]}]
    }
    list $count $need
}

set sources [lmap item $stitched {
    set driver [net_driver [lindex $item 2]]
    terminal_um [expr {$driver ne "" ? $driver : [lindex [[lindex $item 2] getBTerms] 0]}]
}]
set sinks [lmap item $stitched { terminal_um [lindex $item 3] }]
set measures_before [order_measures [lmap item $stitched { lindex $item 1 }] $sources $sinks]
set hold_before [shift_hold_ends]

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# A buffer that drives nothing goes, with its net, and then its input net
# is looked at in turn; a flop's output net stays
proc drop_idle {name} {
    set dropped 0
    while {[set net [[block] findNet $name]] ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads} break
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        if {![chain_buffer $inst]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped
        if {$input eq "NULL"} break
        set name [$input getName]
    }
    return $dropped
}

# A port buffer's pins can't be moved while the placed stage's hold on it
# stands, so it is lifted for the move and set again
proc move_terminal {terminal net} {
    set held 0
    if {![string match *dbBTerm* $terminal]} {
        set inst [$terminal getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
    $terminal disconnect
    $terminal connect $net
    if {$held} { $inst setDoNotTouch 1 }
}

set released {}
set dropped 0
foreach item $stitched chain $ordered {
    lassign $item slices old source sink
    set previous $source
    foreach inst $chain {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne $previous} {
            if {[$pin getNet] ne "NULL"} { lappend released [[$pin getNet] getName] }
            $pin disconnect
            $pin connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan order: [$inst getName] has no output net" }
    }
    if {[$sink getNet] ne $previous} {
        if {[$sink getNet] ne "NULL"} { lappend released [[$sink getNet] getName] }
        move_terminal $sink $previous
    }
}
foreach name [lsort -unique $released] { incr dropped [drop_idle $name] }

estimate_parasitics -placement
set measures_after [order_measures $ordered $sources $sinks]
set hold_after [shift_hold_ends]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The chain report is written again in the stitch's form, since the scan
# shift simulation reads the chains' lengths and slices from it
set handle [open $reports/top_scan_chains.txt w]
set index 0
foreach item $stitched chain $ordered {
    set slices [lindex $item 0]
    puts $handle [format "chain %d: %d flops, slices %s, from %s to %s" $index [llength $chain] \
        [expr {[llength $slices] ? [join $slices " "] : "none"}] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $handle

set handle [open $reports/top_scan_order.txt w]
puts $handle "Shift links of the top's own flops, as stitched and as ordered on the trees"
puts $handle ""
puts $handle [format "%-34s %14s %14s" Measure Stitched Ordered]
lassign $measures_before changes_before later_before wire_before apart_before
lassign $measures_after changes_after later_after wire_after apart_after
puts $handle [format "%-34s %14d %14d" "Links to another leaf" $changes_before $changes_after]
puts $handle [format "%-34s %14d %14d" "Of those, to a later leaf" $later_before $later_after]
puts $handle [format "%-34s %14.0f %14.0f" "Wire, ports to ports (um)" $wire_before $wire_after]
foreach up {0 1 2 3 4 5 6 7 8} {
    set label [expr {$up == 8 ? "Links 8 or more levels apart" : "Links $up levels apart"}]
    puts $handle [format "%-34s %14d %14d" $label \
        [expr {[dict exists $apart_before $up] ? [dict get $apart_before $up] : 0}] \
        [expr {[dict exists $apart_after $up] ? [dict get $apart_after $up] : 0}]]
}
puts $handle [format "%-34s %14d %14d" "SI ends under the hold margin" [lindex $hold_before 0] [lindex $hold_after 0]]
puts $handle [format "%-34s %14.0f %14.0f" "Their summed need (ps)" [lindex $hold_before 1] [lindex $hold_after 1]]
puts $handle [format "%-34s %14s %14d" "Link buffers removed" "" $dropped]
close $handle
puts [exec cat $reports/top_scan_order.txt]
