# ============================================================================
# top_stitch.tcl  Scan chains of the top, through every slice, by location
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_gpl

# ----------------------------------------------------------------------------
# Clock of each scan flop, traced back through buffers and clock gates
# ----------------------------------------------------------------------------
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs [lmap candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set candidate } else continue
        }]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

set flops [dict create]
foreach inst [[block] getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Tour of the die
# ----------------------------------------------------------------------------
# Chains start and end at the scan pins in the middle of the south edge:
# west through the south half of the spine and the west block, east through
# the north half, then back west through the south half. Within each pass
# the stops go in columns 8 um wide, up one column and down the next.
set die [[block] getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_dbu [ord::microns_to_dbu 8.0]

proc stop_place {stop} {
    lassign $stop kind object index
    if {$kind eq "flop"} {
        set box [$object getBBox]
    } else {
        set box [[$object findITerm "$::scan_in_port\[$index\]"] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {stops westward} {
    global column_dbu
    set keyed {}
    foreach stop $stops {
        lassign [stop_place $stop] x y
        set column [expr {$x / $column_dbu}]
        if {$westward} { set column [expr {-$column}] }
        set rise [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rise $stop]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc tour {stops} {
    global centre_x centre_y
    set south_west {}
    set north {}
    set south_east {}
    foreach stop $stops {
        lassign [stop_place $stop] x y
        if {$y >= $centre_y} {
            lappend north $stop
        } elseif {$x < $centre_x} {
            lappend south_west $stop
        } else {
            lappend south_east $stop
        }
    }
    concat [serpentine $south_west 1] [serpentine $north 0] [serpentine $south_east 1]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The clock's flops are dealt round the chains in tour order, so that every
# chain sweeps the die and passes each slice. Each slice segment has a top
# flop on both sides, so that no path runs from one slice to the next and
# every chain begins and ends on a top flop. A synchronizer's second stage
# follows its first, so that no chain ends on a first stage.
proc deal {stops count} {
    global sync_first_stage sync_second_stage
    set hands [lrepeat $count {}]
    set pair_hand [dict create]
    set at 0
    foreach stop $stops {
        set name [[lindex $stop 1] getName]
        set pair ""
        if {[matches_any $name $sync_first_stage]} {
            set pair $name
        } elseif {[matches_any [string map [lreverse $sync_second_stage] $name] $sync_first_stage]} {
            set pair [string map [lreverse $sync_second_stage] $name]
        }
        if {$pair ne "" && [dict exists $pair_hand $pair]} {
            set hand [dict get $pair_hand $pair]
        } else {
            set hand [expr {$at % $count}]
            incr at
            if {$pair ne ""} { dict set pair_hand $pair $hand }
        }
        lset hands $hand [concat [lindex $hands $hand] [list $stop]]
    }
    return $hands
}

proc separate_segments {chain} {
    set result {}
    set pending {}
    foreach stop $chain {
        if {[lindex $stop 0] eq "flop"} {
            lappend result $stop
            if {[llength $pending]} {
                lappend result [lindex $pending 0]
                set pending [lrange $pending 1 end]
            }
        } elseif {[llength $result] && [lindex $result end 0] eq "flop" && ![llength $pending]} {
            lappend result $stop
        } else {
            lappend pending $stop
        }
    }
    if {[llength $result] && [lindex $result end 0] ne "flop"} {
        set pending [linsert $pending 0 [lindex $result end]]
        set result [lrange $result 0 end-1]
    }

    # Segments left over go last, each behind a flop taken from a run of flops
    foreach segment $pending {
        set spare -1
        for {set at 1} {$at < [llength $result] - 1} {incr at} {
            if {[lindex $result $at-1 0] eq "flop" && [lindex $result $at 0] eq "flop"
                && [lindex $result $at+1 0] eq "flop"} {
                set spare $at
                break
            }
        }
        if {$spare < 0} { error "scan: too few flops to keep the slice segments apart" }
        set flop [lindex $result $spare]
        set result [concat [lreplace $result $spare $spare] [list $segment $flop]]
    }
    return $result
}

proc keep_synchronizers {chain} {
    global sync_first_stage sync_second_stage
    set names [lmap stop $chain { expr {[lindex $stop 0] eq "flop" ? [[lindex $stop 1] getName] : ""} }]
    foreach stop $chain {
        if {[lindex $stop 0] ne "flop"} continue
        set name [[lindex $stop 1] getName]
        if {![matches_any $name $sync_first_stage]} continue
        set second_name [string map $sync_second_stage $name]
        set at [lsearch -exact $names $second_name]
        if {$at < 0} { error "scan: $name has no second stage $second_name in its chain" }
        set second [lindex $chain $at]
        set chain [lreplace $chain $at $at]
        set names [lreplace $names $at $at]
        set first_at [lsearch -exact $names $name]
        set chain [linsert $chain [expr {$first_at + 1}] $second]
        set names [linsert $names [expr {$first_at + 1}] $second_name]
    }
    if {[matches_any [lindex $names end] $sync_first_stage]} {
        error "scan: a chain ends on the first stage [lindex $names end]"
    }
    return $chain
}

set slices [lsort -dictionary [lmap inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]]

set chains {}
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan: no scan flop is clocked from $clock" }
    set stops [lmap inst [dict get $flops $clock] { list flop $inst 0 }]
    set hands [deal [tour $stops] $count]
    set block_chains [expr {[dict exists [lindex $scan_blocks 1] $clock] ? [dict get [lindex $scan_blocks 1] $clock] : 0}]
    for {set k 0} {$k < $count} {incr k} {
        set chain [lindex $hands $k]
        if {$k < $block_chains} {
            set segments [lmap inst $slices { list slice $inst $k }]
            set chain [tour [concat $chain $segments]]
        }
        lappend chains [keep_synchronizers [separate_segments $chain]]
    }
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# The RTL's own links between the slices' chains are taken apart first
proc release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    lappend ::released [$net getName]
    drop_if_idle $net
}

# A net that only a tie cell still drives, or that nothing holds, goes
proc drop_if_idle {net} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]]} return
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $iterm connect $net
    }
    return $net
}

set released {}
foreach inst $slices {
    foreach iterm [$inst getITerms] {
        if {[regexp "^($scan_in_port|$scan_out_port)\\\[" [[$iterm getMTerm] getName]]} { release $iterm }
    }
}

# Placement buffered those links, and their buffers are left with no driver
# and no load: 28 of them stayed in the netlist with open inputs. Buffers
# and inverters so cut off go, net by net from the released ones.
proc net_driven {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return 1 } }
    return 0
}

proc net_loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    return 0
}

proc repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc cut_off_repeaters {names} {
    set removed 0
    while {[llength $names]} {
        set net [[block] findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL"} continue
        set driven [net_driven $net]
        set loaded [net_loaded $net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![repeater $inst]} continue
            if {([$iterm isInputSignal] && !$driven) || ([$iterm isOutputSignal] && !$loaded)} {
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next ne "NULL" && $next ne $net} { lappend names [$next getName] }
                }
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    return $removed
}
puts "scan stitch: [cut_off_repeaters $released] buffers of the old links removed"

set report [open $reports/top_scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "$scan_in_port\[$index\]"]
    set flop_count 0
    set slice_order {}
    foreach stop $chain {
        lassign $stop kind inst k
        if {$kind eq "flop"} {
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
            incr flop_count
        } else {
            [$inst findITerm "$scan_in_port\[$k\]"] connect $previous
            set previous [output_net [$inst findITerm "$scan_out_port\[$k\]"] "[$inst getName]_$scan_out_port$k"]
            lappend slice_order [$inst getName]
        }
    }
    set bterm [[block] findBTerm "$scan_out_port\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        drop_if_idle $old
    }
    $bterm connect $previous
    puts $report [format "chain %d: %d flops, slices %s, from %s to %s" $index $flop_count \
        [expr {[llength $slice_order] ? [join $slice_order " "] : "none"}] \
        [[lindex $chain 0 1] getName] [[lindex $chain end 1] getName]]
    incr index
}
close $report
puts "scan stitch: [llength $chains] chains of [lmap chain $chains { llength $chain }] stops"

save_stage top_stitch
