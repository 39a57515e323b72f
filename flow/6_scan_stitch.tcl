# ============================================================================
# 6_scan_stitch.tcl  Scan chains stitched by location, per clock
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan_cells.tcl

load_stage 5_global_place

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
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { lappend inputs $candidate }
        }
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
# Order: stripes of equal count, each walked down its west half and back up
# its east half, so that both ends of a chain lie near the pin edge
# ----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }
proc by_y {a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }

proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $total / $count}]
        set to   [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $from $to]
    }
    return $parts
}

# Units of one flop, or of a synchronizer's two stages, which go to one chain
proc scan_units {insts} {
    global sync_first_stage sync_second_stage
    set by_name [dict create]
    foreach inst $insts { dict set by_name [$inst getName] $inst }
    set taken {}
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $taken} continue
        set unit [list $inst]
        if {[matches_any $name $sync_first_stage]} {
            set second [string map $sync_second_stage $name]
            if {![dict exists $by_name $second]} { error "scan: $name has no second stage $second on its clock" }
            lappend unit [dict get $by_name $second]
            lappend taken $second
        }
        lappend taken $name
        lappend units $unit
    }
    return $units
}

proc by_unit_x {a b} { by_x [lindex $a 0] [lindex $b 0] }

# Units cut into count stripes by x, each stripe as near the mean as a unit allows
proc split_units {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set stripes {}
    set stripe {}
    set filled 0
    set part 1
    foreach unit [lsort -command by_unit_x $units] {
        lappend stripe {*}$unit
        incr filled [llength $unit]
        if {$part < $count && $filled >= $part * $total / $count} {
            lappend stripes $stripe
            set stripe {}
            incr part
        }
    }
    lappend stripes $stripe
    return $stripes
}

proc walk_stripe {stripe} {
    lassign [split_even [lsort -command by_x $stripe] 2] west east
    concat [lsort -decreasing -command by_y $west] [lsort -command by_y $east]
}

# A synchronizer's second stage follows its first, so that no chain ends on
# a first stage and the first stage feeds only the second
proc keep_synchronizers {chain} {
    global sync_first_stage sync_second_stage
    set names [lmap inst $chain { $inst getName }]
    foreach inst $chain {
        set name [$inst getName]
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
    return $chain
}

# Falling-edge flops go last, so that no chain needs a lockup latch
proc rising_first {chain} {
    set rising {}
    set falling {}
    foreach inst $chain {
        if {[falls [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
    }
    concat $rising $falling
}

set chains {}
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan: no scan flop is clocked from $clock" }
    foreach stripe [split_units [scan_units [dict get $flops $clock]] $count] {
        lappend chains [keep_synchronizers [rising_first [walk_stripe $stripe]]]
    }
}

# ----------------------------------------------------------------------------
# Hardened blocks: chain j of a clock runs through chain j of every block,
# west to east, ahead of the level's own flops
# ----------------------------------------------------------------------------
set segments {}
foreach {pattern block_chains} $scan_blocks {
    set blocks {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend blocks $inst }
    }
    if {![llength $blocks]} { error "scan: no block matches $pattern" }
    set blocks [lsort -command by_x $blocks]
    set first 0
    foreach {clock count} $scan_chains {
        if {[dict exists $block_chains $clock]} {
            for {set j 0} {$j < [dict get $block_chains $clock]} {incr j} {
                foreach inst $blocks { dict lappend segments [expr {$first + $j}] [list $inst $j] }
            }
        }
        incr first $count
    }
}

# ----------------------------------------------------------------------------
# Wiring: scan_in[k] to the first SI, QN to the next SI, the last QN to
# scan_out[k], whose tie cell goes
# ----------------------------------------------------------------------------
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

proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}

proc drive_port {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old eq "NULL"} { $bterm connect $net; return }
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]
            && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    $bterm connect $net
}

# A block's scan input may be tied in the RTL: it is taken off its tie first
proc block_segment {inst index previous} {
    global scan_in_port scan_out_port
    set input [$inst findITerm "$scan_in_port\[$index\]"]
    set output [$inst findITerm "$scan_out_port\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan: [$inst getName] has no chain $index" }
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]
                && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy $driver
            }
        }
    }
    $input connect $previous
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_$index"]
        $output connect $net
    }
    return $net
}

set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "$scan_in_port\[$index\]"]
    if {[dict exists $segments $index]} {
        foreach segment [dict get $segments $index] {
            set previous [block_segment {*}$segment $previous]
        }
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    drive_port "$scan_out_port\[$index\]" $previous
    set blocks [expr {[dict exists $segments $index] ? [llength [dict get $segments $index]] : 0}]
    puts $report "chain $index: $blocks block segments, [llength $chain] flops, [[lindex $chain 0] getName] .. [[lindex $chain end] getName]"
    incr index
}
close $report

set lengths [lmap chain $chains { llength $chain }]
puts "scan stitch: [llength $chains] chains of $lengths flops"

save_stage 6_scan_stitch
