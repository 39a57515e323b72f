# ============================================================================
# check_floorplan.tcl  Hold a placed level to its floorplan and scan targets
# ============================================================================

set level     $::env(LEVEL)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/kit.tcl
source $flow_dir/scan_cells.tcl
source $flow_dir/$level/settings.tcl

# Sections whose settings a level lacks are left out and say so
foreach setting {utilization placed_utilization macro_columns} {
    if {![info exists $setting]} { set $setting {} }
}

# One line per item; a miss exits 1, a check that can't run exits 2
set misses 0
set items  0

proc verdict {item ok text} {
    global misses items
    incr items
    if {$ok} {
        puts [format "PASS  %-22s %s" $item $text]
    } else {
        puts [format "FAIL  %-22s %s" $item $text]
        incr misses
    }
}

proc stop {text} {
    puts "check_floorplan: $text"
    exit 2
}

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    stop "no database to check (CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(CHECK_DB) holds no design" }

proc um {dbu} { ord::dbu_to_microns $dbu }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Utilization: cells, taps and macros over the core
# ----------------------------------------------------------------------------
# Each stage has its own planned figure, since the clock tree, hold buffers
# and repair after the tree come after placement
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used [expr {$area / $core_area}]
if {$utilization ne ""} {
    set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : ""}]
    switch -- $stage {
        placed   { set target $placed_utilization }
        finished { set target $utilization }
        default  { stop "CHECK_STAGE is '$stage', not placed or finished" }
    }
    if {$target eq ""} { stop "$level has no planned utilization at the $stage stage" }
    set text [format "%.1f%% of %.0f um2, %.0f um2 used (%s target %.1f%% +- %.1f)" [expr {100 * $used}] $core_area \
                  $area $stage [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
    set ok [expr {abs($used - $target) <= $utilization_tolerance}]
    # A miss listed in signoff/pending with a bound ("KEY  at most N%: reason")
    # is printed as open while the figure stays within that bound
    set key ${level}_utilization_$stage
    set bound ""
    if {!$ok} {
        if {[catch {open signoff/pending} handle]} { stop "signoff/pending cannot be read" }
        foreach line [split [read $handle] "\n"] {
            if {[lindex $line 0] ne $key} continue
            if {![regexp {^\S+\s+at most ([0-9.]+)%: \S} $line -> bound]} {
                stop "pending row $key gives no bound ('at most N%: reason')"
            }
        }
        close $handle
    }
    if {$bound ne "" && 100 * $used <= $bound} {
        incr items
        puts [format "OPEN  %-22s %s, pending as %s up to %s%%" utilization $text $key $bound]
    } else {
        verdict utilization $ok $text
    }
} else {
    puts [format "NOTE  %-22s %.1f%% of %.0f um2, no target at this level" utilization [expr {100 * $used}] $core_area]
}

if {![llength $macro_columns]} {
    puts [format "NOTE  %-22s %s" "macro columns" "this level places no macro columns"]
}

# ----------------------------------------------------------------------------
# Macro columns: membership, orientation and the side their pins face
# ----------------------------------------------------------------------------
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    expr {$sum / $count > $middle ? "east" : "west"}
}

if {[llength $macro_columns]} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set column_edges [dict create]
    set in_columns {}
    foreach {column spec} $macro_columns {
        set members {}
        foreach pattern [dict get $spec pattern] {
            foreach inst $macros {
                if {[string match $pattern [$inst getName]]} { lappend members $inst }
            }
        }
        set wrong {}
        set xs {}
        foreach inst $members {
            lappend in_columns [$inst getName]
            lappend xs [[$inst getBBox] xMin]
            if {[$inst getOrient] ne [dict get $spec orient] || [pin_side $inst] ne [dict get $spec pins]} {
                lappend wrong "[$inst getName] [$inst getOrient] pins [pin_side $inst]"
            }
        }
        set aligned [expr {[llength [lsort -unique $xs]] == 1}]
        verdict "column $column" [expr {[llength $members] == [llength [dict get $spec pattern]] && $aligned && ![llength $wrong]}] \
            "[llength $members] macros, [dict get $spec orient], pins [dict get $spec pins][expr {$aligned ? "" : ", not in one column"}][expr {[llength $wrong] ? ": $wrong" : ""}]"
        if {[llength $members]} {
            set box [[lindex $members 0] getBBox]
            dict set column_edges $column [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
    set loose {}
    foreach inst $macros {
        if {[$inst getName] ni $in_columns} { lappend loose [$inst getName] }
    }
    verdict "macros in columns" [expr {![llength $loose]}] "[llength $macros] macros[expr {[llength $loose] ? ", outside any column: $loose" : ""}]"

    foreach {column spec} $macro_columns {
        if {![dict exists $spec back_to_back]} continue
        set other [dict get $spec back_to_back]
        set ok [expr {[dict exists $column_edges $column] && [dict exists $column_edges $other]
            && abs([lindex [dict get $column_edges $column] 0] - [lindex [dict get $column_edges $other] 1]) < 0.001}]
        verdict "column $column on $other" $ok "back to back"
    }
}

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------
if {[llength $macro_columns]} {
    lassign $macro_halo halo_x halo_y
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $kit_tap} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach macro $macros {
            lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
            set gap_x [expr {$halo_x - 0.001}]
            set gap_y [expr {$halo_y - 0.001}]
            if {$x0 < $mx1 + $gap_x && $x1 > $mx0 - $gap_x && $y0 < $my1 + $gap_y && $y1 > $my0 - $gap_y} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    verdict halos [expr {![llength $intruders]}] \
        "[llength $intruders] cells within [lindex $macro_halo 0] x [lindex $macro_halo 1] um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

    set strips {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} { lappend strips [box_um [$blockage getBBox]] }
    }
    foreach {column spec} $macro_columns {
        if {![dict exists $column_edges $column]} continue
        lassign [dict get $column_edges $column] mx0 mx1
        set found 0
        foreach strip $strips {
            lassign $strip x0 y0 x1 y1
            if {[dict get $spec pins] eq "east"} {
                set near [expr {$x0 >= $mx1 && $x0 <= $mx1 + $halo_x + 1.0}]
            } else {
                set near [expr {$x1 <= $mx0 && $x1 >= $mx0 - $halo_x - 1.0}]
            }
            if {$near && $x1 - $x0 >= $pin_keepout - 0.001} { set found 1 }
        }
        verdict "keep-out $column" $found "$pin_keepout um strip at [dict get $spec pins] pins, $pin_keepout_density% density"
    }
}

# ----------------------------------------------------------------------------
# Pins by interface: edge and span
# ----------------------------------------------------------------------------
lassign $die die_x0 die_y0 die_x1 die_y1
proc pin_place {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {abs($y1 - $die_y1) < 0.01} { return [list top $x [[$box getTechLayer] getName]] }
            if {abs($y0 - $die_y0) < 0.01} { return [list bottom $x [[$box getTechLayer] getName]] }
            if {abs($x0 - $die_x0) < 0.01} { return [list left $y [[$box getTechLayer] getName]] }
            if {abs($x1 - $die_x1) < 0.01} { return [list right $y [[$box getTechLayer] getName]] }
            return [list inside 0 [[$box getTechLayer] getName]]
        }
    }
    return {none 0 none}
}

set checked {}
foreach {group spec} $pin_groups {
    lassign $spec edge from to patterns
    set length [expr {$edge in {top bottom} ? $die_x1 - $die_x0 : $die_y1 - $die_y0}]
    set lo [expr {$from * $length - 0.01}]
    set hi [expr {$to * $length + 0.01}]
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![matches_any $name $patterns]} continue
        lappend checked $name
        incr count
        lassign [pin_place $bterm] side place layer
        if {$side ne $edge || $place < $lo || $place > $hi} { lappend wrong "$name ($side [format %.1f $place])" }
    }
    verdict "pins $group" [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins on $edge [format %.1f-%.1f $lo $hi] um[expr {[llength $wrong] ? ", astray: [lrange $wrong 0 4]" : ""}]"
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $checked} { lappend loose [$bterm getName] }
}
verdict "pins grouped" [expr {![llength $loose]}] "[llength $loose] pins in no group [lrange $loose 0 4]"

# ----------------------------------------------------------------------------
# Routing layers: the flow's settings and the shapes so far against the limits
# ----------------------------------------------------------------------------
proc limit_layer {key} {
    global level
    set file signoff/$level.limits.toml
    if {![file isfile $file]} { stop "$file can't be read" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "(?n)^$key\\s*=\\s*\"(M\[0-9\]+)\"" $text -> layer]} { stop "$file gives no $key" }
    return $layer
}
proc level_of {layer} { string range $layer 1 end }

set top_layer    [limit_layer top_layer]
set supply_layer [limit_layer top_supply_layer]
set highest 0
foreach range [list $signal_layers $clock_layers] {
    set high [level_of [lindex [split $range -] 1]]
    if {$high > $highest} { set highest $high }
}
foreach layer [dict values $pin_layers] {
    if {[level_of $layer] > $highest} { set highest [level_of $layer] }
}
verdict "signal layers" [expr {$highest <= [level_of $top_layer]}] \
    "signals $signal_layers, clocks $clock_layers, pins [dict values $pin_layers]; limit $top_layer"

set supply_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_high} { set supply_high [$layer getRoutingLevel] }
        }
    }
}
verdict "supply layers" [expr {$supply_high > 0 && $supply_high <= [level_of $supply_layer]}] \
    "grid up to M$supply_high; limit $supply_layer"

# ----------------------------------------------------------------------------
# Scan: no plain flop but the exempt ones, chains whole and balanced
# ----------------------------------------------------------------------------
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
        lappend scan_flops [$inst getName]
    } elseif {[is_flop $master] && ![matches_any [$inst getName] $scan_exempt]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops not exempt[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

proc passes_through {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The loads of a net, through buffers and inverters: scan inputs and ports
proc scan_loads {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp "^$::scan_in_port\\\[(\\d+)\\\]\$" $pin -> bit]} {
                lappend found [list block $inst $bit]
            } elseif {[passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return $found
}

set chain_count 0
set domain_of {}
foreach {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} { lappend domain_of $clock }
    incr chain_count $count
}
set chained {}
set lengths {}
set broken {}
set block_segments {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "$scan_in_port\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "chain $index has no $scan_in_port\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set chain {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        set blocks [lsearch -all -inline -index 0 $loads block]
        if {[llength $flops] + [llength $blocks] > 1} { set end "fork"; break }
        if {[llength $blocks] == 1} {
            lassign [lindex $blocks 0] kind inst bit
            dict lappend block_segments $index [$inst getName]
            set net [[$inst findITerm "$scan_out_port\[$bit\]"] getNet]
            if {$net eq "NULL"} { set end "open"; break }
            continue
        }
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            if {[$inst getName] in $chain} { set end "loop"; break }
            lappend chain [$inst getName]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { set end "open"; break }
            continue
        }
        # The last flop may also drive a functional output beside its scan-out port
        set names [lmap port $ports { lindex $port 1 }]
        if {"$scan_out_port\[$index\]" in $names} {
            set end "$scan_out_port\[$index\]"
        } else {
            set end [expr {[llength $names] ? [lindex $names 0] : "open"}]
        }
        break
    }
    if {$end ne "$scan_out_port\[$index\]"} {
        lappend broken "chain $index ends at $end after [llength $chain] flops"
    }
    for {set at 0} {$at < [llength $chain]} {incr at} {
        set name [lindex $chain $at]
        if {![matches_any $name $sync_first_stage]} continue
        set next [lindex $chain [expr {$at + 1}]]
        if {$next ne [string map $sync_second_stage $name]} {
            lappend broken "chain $index: synchronizer stage $name is followed by '$next'"
        }
    }
    dict lappend lengths [lindex $domain_of $index] [llength $chain]
    lappend chained {*}$chain
}
foreach {pattern block_chains} $scan_blocks {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { incr count }
    }
    set expected [expr {$count * [tcl::mathop::+ {*}[dict values $block_chains]]}]
    set threaded 0
    foreach names [dict values $block_segments] { incr threaded [llength $names] }
    verdict "scan blocks $pattern" [expr {$threaded == $expected && $expected > 0}] \
        "$threaded of $expected block chains threaded"
}
set missing [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
verdict "scan chains" [expr {![llength $broken] && $missing == 0}] \
    "$chain_count chains, $missing scan flops in none[expr {[llength $broken] ? ": [lrange $broken 0 3]" : ""}]"
# Within two flops, since a synchronizer's two stages go to one chain
foreach {clock count} $scan_chains {
    set spread -1
    if {[dict exists $lengths $clock]} {
        set domain [dict get $lengths $clock]
        set spread [expr {[tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain]}]
    }
    verdict "scan balance $clock" [expr {$spread >= 0 && $spread <= 2}] \
        "lengths [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {none}}]"
}

# ----------------------------------------------------------------------------
puts "check_floorplan: $misses of $items items missed"
exit [expr {$misses ? 1 : 0}]
