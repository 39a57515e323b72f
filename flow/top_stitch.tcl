# ============================================================================
# top_stitch.tcl  Scan chains of the top's own flops, by location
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
# The tour starts and ends at the scan pins in the middle of the south edge:
# west through the south half of the spine and the west block, east through
# the north half, then back west through the south half. Within each pass
# the stops go in columns 8 um wide, up one column and down the next.
set die [[block] getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column_dbu [ord::microns_to_dbu 8.0]

proc stop_place {stop} {
    set box [[lindex $stop 1] getBBox]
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
# chain sweeps the die. A synchronizer's second stage follows its first, so
# that no chain ends on a first stage.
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

# Each chain: the slices' chain that it passes (-1 for none) and its flops
set chains {}
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan: no scan flop is clocked from $clock" }
    set block_chains [expr {[dict exists [lindex $scan_blocks 1] $clock] ? [dict get [lindex $scan_blocks 1] $clock] : 0}]
    set stops [lmap inst [dict get $flops $clock] { list flop $inst }]
    set k 0
    foreach hand [deal [tour $stops] $count] {
        lappend chains [list [expr {$k < $block_chains ? $k : -1}] [keep_synchronizers $hand]]
        incr k
    }
}

# ----------------------------------------------------------------------------
# Slice segments of the RTL
# ----------------------------------------------------------------------------
# The RTL links the slices' chains from scan_in to scan_out, and the flow
# keeps those links, so that the slices' inputs stay as the RTL has them.
# Each chain is traced back from its scan_out port through buffers; the top's
# own flops then go between the last slice and the port.
set slices [lsort -dictionary [lmap inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]]

proc has_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    return 0
}

proc slice_segments {index k} {
    global scan_in_port scan_out_port
    set net [[[block] findBTerm "$scan_out_port\[$index\]"] getNet]
    set order {}
    while {$net ne "NULL" && ![has_port $net "$scan_in_port\[$index\]"]} {
        set driver [net_driver $net]
        if {$driver eq ""} { error "scan: chain $index is open at net [$net getName]" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[[$driver getMTerm] getName] ne "$scan_out_port\[$k\]"} {
                error "scan: chain $index leaves [$inst getName] by [[$driver getMTerm] getName]"
            }
            if {[lsearch -exact $order [$inst getName]] >= 0} {
                error "scan: chain $index passes [$inst getName] twice"
            }
            set order [linsert $order 0 [$inst getName]]
            set net [[$inst findITerm "$scan_in_port\[$k\]"] getNet]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: chain $index meets [$inst getName] ([$master getName]) between the slices"
        }
    }
    if {$net eq "NULL"} { error "scan: chain $index has an open slice input" }
    return $order
}


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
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

set report [open $reports/top_scan_chains.txt w]
set index 0
foreach item $chains {
    lassign $item k chain
    set bterm [[block] findBTerm "$scan_out_port\[$index\]"]
    if {$bterm eq "NULL"} { error "scan: no port $scan_out_port\[$index\]" }

    if {$k >= 0} {
        set slice_order [slice_segments $index $k]
        if {[llength $slice_order] != [llength $slices]} {
            error "scan: chain $index passes [llength $slice_order] of [llength $slices] slices"
        }
        set previous [$bterm getNet]
        $bterm disconnect
        $previous rename "[lindex $slice_order end]_$scan_out_port$k"
    } else {
        set slice_order {}
        set previous [port_net "$scan_in_port\[$index\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            drop_if_idle $old
        }
    }

    foreach stop $chain {
        set inst [lindex $stop 1]
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    $bterm connect $previous
    puts $report [format "chain %d: %d flops, slices %s, from %s to %s" $index [llength $chain] \
        [expr {[llength $slice_order] ? [join $slice_order " "] : "none"}] \
        [[lindex $chain 0 1] getName] [[lindex $chain end 1] getName]]
    incr index
}
close $report
puts "scan stitch: [llength $chains] chains of [lmap item $chains { llength [lindex $item 1] }] flops"

save_stage top_stitch
