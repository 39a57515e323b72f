# ============================================================================
# hold_census.tcl  Census of hold buffers, clock trees and power
# ============================================================================

set part     $::env(CENSUS_PART)
set census   $::env(CENSUS_OUT)
set top_dir  $::env(CENSUS_TOP)
file mkdir $census

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------
# Every part writes one fragment, closed by an end line that the report part
# looks for, so that a part that stopped half way is never read as complete
proc fragment_open {name} {
    set handle [open $::census/$name.txt.new w]
    return $handle
}

proc fragment_close {handle name} {
    puts $handle "end of $name"
    close $handle
    file rename -force $::census/$name.txt.new $::census/$name.txt
}

proc need_file {path what} {
    if {![file isfile $path]} { error "census: no $what at $path" }
    return $path
}

proc mean {values} {
    if {![llength $values]} { error "census: mean of an empty list" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    format "%8.1f %8.1f %8.1f %7d" [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values] [llength $values]
}

# ----------------------------------------------------------------------------
# Report: the fragments in order, the headline first
# ----------------------------------------------------------------------------
if {$part eq "report"} {
    set output $::env(CENSUS_REPORT)
    set parts {origin classes eco top_clock latency_ss latency_ff slice_clock slice_ss slice_ff power
                   slice_network top_network}
    set body {}
    foreach name $parts {
        set path [need_file $census/$name.txt "fragment $name"]
        set handle [open $path]
        set lines [split [string trimright [read $handle] "\n"] "\n"]
        close $handle
        if {[lindex $lines end] ne "end of $name"} { error "census: fragment $name has no end line" }
        lappend body {*}[lrange $lines 0 end-1] ""
    }
    set headline [lsearch -inline -regexp $body {^hold buffers, finished top: \d+$}]
    if {$headline eq ""} { error "census: no count of the finished top's hold buffers" }
    set handle [open $output.new w]
    puts $handle $headline
    puts $handle ""
    puts -nonewline $handle [join $body "\n"]
    close $handle
    file rename -force $output.new $output
    puts "census: $headline, $output"
    exit 0
}

source $::env(FLOW_DIR)/common.tcl
if {$level eq "dtc_top"} {
    source $flow_dir/top_common.tcl
    source $flow_dir/hold_classes.tcl
}

set clock_tree_built 1

# As load_top_stage, from the census's own folder; a corner named in
# CENSUS_CORNER is then the only one, so that pin arrivals are its own
proc census_load {folder stage} {
    need_file $folder/$stage.odb "database"
    if {[info exists ::env(CENSUS_CORNER)] && $::env(CENSUS_CORNER) ne ""} {
        set ::corners [list $::env(CENSUS_CORNER)]
    }
    read_views
    read_db $folder/$stage.odb
    read_constraints
    if {$::level eq "dtc_top"} { relax_scan_enable }
}

# Every loaded driver must have parasitics. The top has its own test for
# that; the slice's summary is kept for the report.
proc read_extracted {spef_pattern} {
    foreach corner $::corners {
        read_spef -corner $corner [need_file [string map [list CORNER $corner] $spef_pattern] "SPEF"]
    }
    if {$::level eq "dtc_top"} {
        lassign [unannotated_loaded_drivers] missing partial
        if {[llength $missing] || [llength $partial]} {
            error "census: [llength $missing] drivers without parasitics, [llength $partial] in part"
        }
        return "every loaded driver annotated"
    }
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "census: the annotation report has no summary"
    }
    return "$missing drivers unannotated, $partial in part"
}

proc hold_buffers {} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# NAME -> master of every cell in a stage's listing
proc read_cells {stage} {
    set path [need_file $::census/cells_$stage.tsv "cell listing of $stage"]
    set handle [open $path]
    set cells [dict create]
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
        if {![regexp {^(\S+)\t(\S+)$} $line -> name master]} {
            close $handle
            error "census: unparsed line in $path: $line"
        }
        dict set cells $name $master
    }
    close $handle
    if {![dict size $cells]} { error "census: $path lists no cells" }
    return $cells
}

# Buffers the hold repairs of a stage's log say they inserted
proc logged_hold_buffers {stage} {
    set path [need_file $::top_dir/logs/$stage.log "log of $stage"]
    set handle [open $path]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp $::env(CENSUS_HOLD_LINE) $line -> inserted]} { incr count $inserted }
    }
    close $handle
    return $count
}

# ----------------------------------------------------------------------------
# Clock trees, from the clock port through buffers and clock gates
# ----------------------------------------------------------------------------
# Returns node records {name master kind depth}: kind buffer, gate, register,
# macro or other. A buffer or gate counts one level; a sink's depth is the
# number of buffers and gates above it. NETWORK, where given, names a
# variable that gets the tree's nets and its buffers and gates as database
# objects.
proc clock_tree {port {network ""}} {
    if {$network ne ""} { upvar $network found }
    set found [dict create nets {} cells {}]
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} { error "census: no port $port" }
    set nodes {}
    set queue [list [list [$bterm getNet] 0]]
    for {set at 0} {$at < [llength $queue]} {incr at} {
        lassign [lindex $queue $at] net depth
        dict lappend found nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [string map [list "\\" ""] [$inst getName]]
            set cell [$master getName]
            if {[$master isBlock]} {
                lappend nodes [list $name $cell macro $depth]
            } elseif {[$inst findITerm GCLK] ne "NULL"} {
                lappend nodes [list $name $cell gate [expr {$depth + 1}]]
                dict lappend found cells $inst
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                lappend nodes [list $name $cell buffer [expr {$depth + 1}]]
                dict lappend found cells $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
                lappend nodes [list $name $cell register $depth]
            } else {
                lappend nodes [list $name $cell other $depth]
            }
        }
    }
    return $nodes
}

proc short_name {master} { regsub {_ASAP7_75t} $master {} }

proc tree_tables {handle nodes} {
    set levels [dict create]
    set masters {}
    set gates [dict create]
    set depths [dict create]
    set others {}
    foreach node $nodes {
        lassign $node name master kind depth
        switch $kind {
            buffer {
                dict incr levels "$depth $master"
                if {$master ni $masters} { lappend masters $master }
            }
            gate {
                dict incr levels "$depth gates"
                dict incr gates [short_name $master]
            }
            register - macro { dict lappend depths $kind $depth }
            other { lappend others $name }
        }
    }
    set columns [concat [lsort -dictionary $masters] gates]
    set last [tcl::mathfunc::max 0 {*}[lmap key [dict keys $levels] { lindex $key 0 }]]
    puts $handle [format "  %-6s%s %7s" Level [join [lmap column $columns { format %12s [short_name $column] }] ""] Total]
    set totals [lrepeat [llength $columns] 0]
    for {set level 1} {$level <= $last} {incr level} {
        set row {}
        set sum 0
        foreach column $columns index [lsearch -all $columns *] {
            set count [expr {[dict exists $levels "$level $column"] ? [dict get $levels "$level $column"] : 0}]
            lappend row [format %12d $count]
            incr sum $count
            lset totals $index [expr {[lindex $totals $index] + $count}]
        }
        puts $handle [format "  %-6d%s %7d" $level [join $row ""] $sum]
    }
    puts $handle [format "  %-6s%s %7d" Total [join [lmap count $totals { format %12d $count }] ""] \
        [tcl::mathop::+ 0 {*}$totals]]
    if {[dict size $gates]} {
        puts $handle "  Clock gates by cell: [join [lmap gate [lsort -dictionary [dict keys $gates]] { format "%s %d" $gate [dict get $gates $gate] }] {, }]"
    }
    puts $handle "  Levels of buffers and gates above each sink (min, mean, max, sinks)"
    if {![dict exists $depths register]} { error "census: the tree reaches no register" }
    foreach kind {register macro} {
        if {![dict exists $depths $kind]} continue
        puts $handle [format "    %-10s %s" $kind [spread [dict get $depths $kind]]]
    }
    if {[llength $others]} {
        puts $handle "  Other loads on the clock nets: [llength $others], such as [lrange $others 0 4]"
    }
}

# Clock pin arrivals of registers and of macros (slices at the top, RAMs in
# the slice), late and early, derates included. Macros are the database's
# blocks, since the timer does not take the kit's RAM for a macro.
proc clock_arrivals {clock} {
    set found [dict create register {} macro {}]
    set macros [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
    }
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} continue
        dict lappend found register [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
    foreach pin [get_pins -of_objects [get_cells [dict keys $macros]] -filter "is_clock == 1"] {
        dict lappend found macro [list [get_full_name $pin] [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
    return $found
}

proc arrival_rows {handle label entries} {
    if {![llength $entries]} { error "census: no clock pins for $label" }
    puts $handle [format "  %-28s %-5s %s" $label late [spread [lmap entry $entries { lindex $entry 1 }]]]
    puts $handle [format "  %-28s %-5s %s" "" early [spread [lmap entry $entries { lindex $entry 2 }]]]
}

# ----------------------------------------------------------------------------
# Clock network: wire, capacitance and power of the instances
# ----------------------------------------------------------------------------
# Routed length in um and extracted capacitance in fF (pins at the larger of
# rise and fall) of the tree's nets, and the nets that drive nothing. A
# loaded net without a wire or without extracted wire capacitance stops the
# census.
proc network_wires {nets} {
    set scene [sta::cmd_scene]
    set units [[block] getDbUnitsPerMicron]
    set length 0
    set wire 0.0
    set pins 0.0
    set bare {}
    set unloaded {}
    foreach net $nets {
        set name [$net getName]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend unloaded $name
            continue
        }
        if {[$net getWire] eq "NULL"} { error "census: clock net $name has no routed wire" }
        incr length [[$net getWire] getLength]
        set timed [get_nets -quiet $name]
        if {$timed eq ""} { error "census: the timer has no clock net $name" }
        set capacitance [$timed wire_capacitance $scene max]
        if {$capacitance <= 0} { lappend bare $name }
        set wire [expr {$wire + $capacitance}]
        set pins [expr {$pins + [$timed pin_capacitance $scene max]}]
    }
    if {[llength $bare]} {
        error "census: [llength $bare] clock nets without extracted wire capacitance, such as [lrange $bare 0 4]"
    }
    list [expr {double($length) / $units}] [expr {$wire * 1e15}] [expr {$pins * 1e15}] $unloaded
}

# Power in W {internal switching leakage total} summed over instances
proc power_sum {cells} {
    set scene [sta::cmd_scene]
    set sum {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sum [lmap total $sum part [sta::instance_power $cell $scene] { expr {$total + $part} }]
    }
    return $sum
}

proc timer_cell {inst} {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} { error "census: the timer has no instance [$inst getName]" }
    return $cell
}

# Each macro's power estimate beyond its Liberty view, in mW by master, from
# the specification's power table
proc macro_estimates {path} {
    set handle [open [need_file $path "power limits"]]
    set estimates [dict create]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> master value]} {
            dict set estimates $master $value
        }
    }
    close $handle
    return $estimates
}

# Groups of report_power at the census corner, in W
proc power_groups {} {
    with_output_to_variable text { report_power -corner $::env(CENSUS_CORNER) }
    set groups [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            dict set groups $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group]} { error "census: report_power gave no $group group" }
    }
    return $groups
}

# Pins annotated by the workload's activity, from report_activity_annotation
proc activity_annotation {} {
    with_output_to_variable text { report_activity_annotation }
    set counts [dict create]
    foreach line [split [string trim $text] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
            error "census: unparsed activity annotation line: $line"
        }
        dict set counts $origin $count
    }
    if {![dict exists $counts unannotated]} { error "census: the activity annotation has no unannotated count" }
    return $counts
}

# Figures of the sign-off record as {name figure} -> value; the power of
# both levels must be among them
proc record_figures {record} {
    set handle [open [need_file $record "sign-off record"]]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "name,figure,value"} { error "census: $record has no header line" }
    set figures [dict create]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\w+),(\w+),([-+0-9.e]+)$} $line -> name figure value]} {
            error "census: unparsed line in $record: $line"
        }
        dict set figures "$name $figure" $value
    }
    foreach key {{dtc_top power_mw} {dtc_slice power_mw}} {
        if {![dict exists $figures $key]} { error "census: $record has no $key" }
    }
    return $figures
}

proc milliwatts {watts} { format %9.3f [expr {$watts * 1e3}] }

# ============================================================================
# Parts
# ============================================================================
switch $part {

    names {
        # ------------------------------------------------------------------
        # Cells of one stage's database, for the origin of each buffer
        # ------------------------------------------------------------------
        set stage $::env(CENSUS_STAGE)
        census_load $top_dir $stage
        set handle [open $census/cells_$stage.tsv.new w]
        foreach inst [[block] getInsts] {
            puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
        }
        close $handle
        file rename -force $census/cells_$stage.tsv.new $census/cells_$stage.tsv
        puts "census: [llength [[block] getInsts]] cells of $stage listed"
    }

    before_eco {
        # ------------------------------------------------------------------
        # Hold slack of every end of the routed top before the ECO, timed on
        # its extracted wires as the ECO timed it
        # ------------------------------------------------------------------
        census_load $top_dir top_recover
        setup_layers
        plain_repair_timing
        extract_routed $kit_dir/rcx_patterns.rules
        set handle [open $census/drt_slack.tsv.new w]
        set count 0
        foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max 1e6] {
            puts $handle "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
            incr count
        }
        close $handle
        if {!$count} { error "census: the routed top before the ECO gave no hold paths" }
        file rename -force $census/drt_slack.tsv.new $census/drt_slack.tsv
        set handle [fragment_open before_eco]
        puts $handle [format "worst %.3f ends %d" [sta::worst_slack -min] $count]
        fragment_close $handle before_eco
    }

    top {
        # ------------------------------------------------------------------
        # Hold buffers of the finished top, with its hand-off parasitics
        # ------------------------------------------------------------------
        census_load $top_dir top_finish
        read_extracted $top_dir/handoff/dtc_top_CORNER.spef
        set buffers [hold_buffers]
        set margin $route_hold_margin

        # Origin: the stage whose database first holds the name
        set stages {top_cts top_grt top_drt top_recover top_eco}
        foreach stage $stages { set cells($stage) [read_cells $stage] }
        set origin [dict create]
        foreach name $buffers {
            set from top_finish
            foreach stage $stages {
                if {[dict exists $cells($stage) $name]} { set from $stage; break }
            }
            dict set origin $name $from
        }

        set handle [fragment_open origin]
        puts $handle "1 Hold buffers by the repair that placed them"
        puts $handle ""
        puts $handle [format "  %-28s %9s %9s %9s %9s" Stage "In stage" "New" "Logged" "Kept"]
        set previous {}
        set finished [dict create]
        foreach name $buffers { dict set finished $name 1 }
        set loose {}
        foreach stage [concat $stages top_finish] {
            set here [expr {$stage eq "top_finish" ? $finished : [dict filter $cells($stage) key hold*]}]
            set here [dict filter $here script {name value} { regexp {^hold\d+$} $name }]
            set new 0
            set kept 0
            dict for {name value} $here {
                if {$previous ne "" && [dict exists $previous $name]} continue
                incr new
                if {[dict exists $finished $name]} { incr kept }
            }
            set logged [logged_hold_buffers $stage]
            puts $handle [format "  %-28s %9d %9d %9d %9d" $stage [dict size $here] $new $logged $kept]
            # A repair may take back what it inserted, but never name more
            # buffers than it logged
            if {$new > $logged} { lappend loose "$stage: $new new hold buffers, $logged logged" }
            set previous $here
        }
        if {[llength $loose]} { error "census: hold buffers that no repair logged: $loose" }

        # Every cell that the routed ECO added must be a hold buffer
        set added {}
        dict for {name master} $cells(top_eco) {
            if {![dict exists $cells(top_recover) $name] && ![regexp {^hold\d+$} $name]} { lappend added "$name $master" }
        }
        puts $handle ""
        puts $handle "  Cells new in the routed ECO that are not hold buffers: [llength $added]"
        if {[llength $added]} { puts $handle "    [lrange $added 0 9]" }
        set masters [dict create]
        foreach name $buffers { dict incr masters [[[[block] findInst $name] getMaster] getName] }
        puts $handle "  Finished top's hold buffers by cell:"
        foreach master [lsort [dict keys $masters]] {
            puts $handle [format "    %-24s %7d" $master [dict get $masters $master]]
        }
        puts $handle ""
        puts $handle "hold buffers, finished top: [llength $buffers]"
        fragment_close $handle origin

        # --------------------------------------------------------------
        # Class of the worst hold path through each buffer
        # --------------------------------------------------------------
        set classes {tl_walk slice internal scan other_port unresolved}
        set origins {top_cts top_grt top_drt top_recover top_eco top_finish}
        set table [dict create]
        set eco_ends [dict create]
        foreach name $buffers {
            set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1000 \
                -endpoint_path_count 1]
            set from [dict get $origin $name]
            if {![llength $paths]} {
                dict incr table "unresolved $from"
                continue
            }
            dict incr table "[path_class {*}[path_ends [lindex $paths 0]]] $from"
            if {$from eq "top_eco"} {
                dict set eco_ends $name [lmap path $paths { get_full_name [get_property $path endpoint] }]
            }
        }
        set handle [fragment_open classes]
        puts $handle "2 Hold buffers by class of the worst hold path through them (finished top, extracted)"
        puts $handle ""
        puts $handle [format "  %-12s %9s %9s %9s %9s %9s %9s %9s" Class Tree Global Detail Recover ECO Finish Total]
        set totals [dict create]
        foreach class $classes {
            set row {}
            set sum 0
            foreach from $origins {
                set count [expr {[dict exists $table "$class $from"] ? [dict get $table "$class $from"] : 0}]
                lappend row $count
                incr sum $count
                dict incr totals $from $count
            }
            puts $handle [format "  %-12s %9d %9d %9d %9d %9d %9d %9d" $class {*}$row $sum]
        }
        puts $handle [format "  %-12s %9d %9d %9d %9d %9d %9d %9d" Total \
            {*}[lmap from $origins { dict get $totals $from }] [llength $buffers]]
        fragment_close $handle classes

        # --------------------------------------------------------------
        # The ECO's buffers by the hold slack of their ends before it
        # --------------------------------------------------------------
        set path [need_file $census/drt_slack.tsv "hold slacks before the ECO"]
        set handle [open $path]
        set before [dict create]
        foreach line [split [string trimright [read $handle] "\n"] "\n"] {
            if {![regexp {^(\S+)\t(-?[0-9.]+(?:e[-+]?\d+)?)$} $line -> end slack]} {
                close $handle
                error "census: unparsed line in $path: $line"
            }
            dict set before $end $slack
        }
        close $handle
        set summary [need_file $census/before_eco.txt "summary of the routed top before the ECO"]
        set handle [open $summary]
        set text [read $handle]
        close $handle
        if {![regexp {^worst (-?[0-9.]+) ends (\d+)\n} $text -> worst_before ends_before]} {
            error "census: unparsed summary $summary"
        }

        set bins {{< 0} {0 .. margin} {margin .. 20} {20 .. 30} {>= 30} {no end timed}}
        set counts [dict create]
        foreach bin $bins { dict set counts $bin 0 }
        set padded [dict create]
        dict for {name ends} $eco_ends {
            set slacks {}
            foreach end $ends {
                if {[dict exists $before $end]} { lappend slacks [dict get $before $end] }
            }
            if {![llength $slacks]} {
                dict incr counts {no end timed}
                continue
            }
            set slack [tcl::mathfunc::min {*}$slacks]
            if {$slack < 0} {
                set bin {< 0}
            } elseif {$slack < $margin} {
                set bin {0 .. margin}
            } elseif {$slack < 20} {
                set bin {margin .. 20}
            } elseif {$slack < 30} {
                set bin {20 .. 30}
            } else {
                set bin {>= 30}
            }
            dict incr counts $bin
            foreach end $ends {
                if {[dict exists $before $end] && [dict get $before $end] < $margin} { dict set padded $end 1 }
            }
        }
        set under [dict filter $before script {end slack} { expr {$slack < $margin} }]
        set eco_total [tcl::mathop::+ {*}[dict values $counts]]
        set handle [fragment_open eco]
        puts $handle "3 Routed ECO's hold buffers by the hold slack before the ECO"
        puts $handle ""
        puts $handle [format "  Routed top before the ECO (top_recover, extracted): worst hold %.1f ps, %d ends timed" \
            $worst_before $ends_before]
        puts $handle [format "  Ends under the route hold margin of %s ps before the ECO: %d, of which %d lie behind an ECO buffer" \
            $margin [dict size $under] [dict size $padded]]
        puts $handle "  ECO buffers by the least slack before the ECO among the ends of the hold paths through them"
        foreach bin $bins {
            puts $handle [format "    %-16s %7d" [string map [list margin $margin] $bin] [dict get $counts $bin]]
        }
        puts $handle [format "    %-16s %7d" Total $eco_total]
        puts $handle "ECO hold buffers only for the margin: [dict get $counts {0 .. margin}] of $eco_total"
        fragment_close $handle eco
        if {$eco_total != [llength [dict keys [dict filter $origin value top_eco]]]} {
            error "census: the ECO's buffers were not all binned"
        }

        # --------------------------------------------------------------
        # Hold at finish, for the record
        # --------------------------------------------------------------
        puts [format "census: finished top, worst hold %.1f ps" [sta::worst_slack -min]]
    }

    top_latency {
        # ------------------------------------------------------------------
        # Clock latency of the top's registers and slice pins, one corner
        # ------------------------------------------------------------------
        set corner $::env(CENSUS_CORNER)
        census_load $top_dir top_finish
        read_extracted $top_dir/handoff/dtc_top_CORNER.spef
        set handle [fragment_open latency_$corner]
        puts $handle [format "5%s Clock latency at %s, propagated, extracted (ps: min, mean, max, pins)" \
            [expr {$corner eq "ss" ? "a" : "b"}] [string toupper $corner]]
        puts $handle ""
        foreach clock {clk pclk} {
            set found [clock_arrivals $clock]
            if {![llength [dict get $found register]]} { error "census: no top register on $clock" }
            arrival_rows $handle "top registers on $clock" [dict get $found register]
            if {$clock eq "clk"} { set slices [dict get $found macro] }
        }
        if {[llength $slices] != 8 || [llength [lsearch -all -regexp $slices {^u_slice_\d+/clk }]] != 8} {
            error "census: the macro clock pins on clk are not the eight slices' clk: [lrange $slices 0 3]"
        }
        arrival_rows $handle "slice clock pins" $slices
        foreach entry [lsort -index 0 -dictionary $slices] {
            puts $handle [format "    %-26s late %8.1f  early %8.1f" {*}$entry]
        }
        fragment_close $handle latency_$corner

        if {$corner eq "ss"} {
            set handle [fragment_open top_clock]
            puts $handle "4 Clock buffers and gates of the top by level from the clock port"
            foreach clock {clk pclk} {
                puts $handle ""
                puts $handle "  Port $clock"
                tree_tables $handle [clock_tree $clock]
            }
            fragment_close $handle top_clock
        }
    }

    slice {
        # ------------------------------------------------------------------
        # The slice's own tree and insertion delay, one corner
        # ------------------------------------------------------------------
        set corner $::env(CENSUS_CORNER)
        set slice_dir $::env(CENSUS_SLICE)
        census_load $slice_dir 11_finish
        set annotation [read_extracted $slice_dir/handoff/dtc_slice_CORNER.spef]
        set found [clock_arrivals clk]
        set handle [fragment_open slice_$corner]
        puts $handle [format "7%s Slice insertion delay at %s, clk pin to sinks, extracted (ps: min, mean, max, pins)" \
            [expr {$corner eq "ss" ? "a" : "b"}] [string toupper $corner]]
        puts $handle "  Parasitics: $annotation"
        puts $handle ""
        arrival_rows $handle "flops" [dict get $found register]
        arrival_rows $handle "macros" [dict get $found macro]
        arrival_rows $handle "flops and macros" [concat [dict get $found register] [dict get $found macro]]
        fragment_close $handle slice_$corner

        if {$corner eq "ss"} {
            set handle [fragment_open slice_clock]
            puts $handle "6 Clock buffers and gates of the slice by level from clk"
            puts $handle ""
            tree_tables $handle [clock_tree clk]
            fragment_close $handle slice_clock
        }
    }

    network {
        # ------------------------------------------------------------------
        # Clock network of one level at TT: wire, capacitance and power on
        # the workload's activity
        # ------------------------------------------------------------------
        set corner $::env(CENSUS_CORNER)
        if {$level eq "dtc_slice"} {
            set folder $::env(CENSUS_SLICE)
            set stage 11_finish
            set ports clk
            set scope $::env(CENSUS_SCOPE)/$::env(CENSUS_SLICE_INSTANCE)
            set name slice
        } else {
            set folder $top_dir
            set stage top_finish
            set ports {clk pclk}
            set scope $::env(CENSUS_SCOPE)
            set name top
        }
        census_load $folder $stage
        set annotation [read_extracted $folder/handoff/${level}_CORNER.spef]

        set activity [need_file $::env(CENSUS_ACTIVITY) "workload activity"]
        read_vcd -scope $scope $activity
        set counts [activity_annotation]
        set unannotated [dict get $counts unannotated]
        set annotated [expr {[tcl::mathop::+ {*}[dict values $counts]] - $unannotated}]

        # The trees, and the workload's activity on every gate's enable
        set nets {}
        set cells {}
        set buffers 0
        set gates 0
        set idle {}
        foreach port $ports {
            clock_tree $port network
            lappend nets {*}[dict get $network nets]
            foreach inst [dict get $network cells] {
                set cell [timer_cell $inst]
                lappend cells $cell
                if {[$inst findITerm GCLK] eq "NULL"} {
                    incr buffers
                    continue
                }
                incr gates
                set enable [get_pins -quiet [get_full_name $cell]/ENA]
                if {$enable eq "" || [lindex [get_property $enable activity] 2] ni {vcd constant}} {
                    lappend idle [get_full_name $cell]
                }
            }
        }

        # A file that leaves pins or clock gate enables to the timer's
        # defaults is not this layout's workload, and its power means nothing
        set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
        set faults {}
        if {$share < 95} { lappend faults [format "%.1f%% of the pins annotated, under 95%%" $share] }
        if {[llength $idle]} {
            lappend faults "[llength $idle] clock gates without workload activity on ENA, such as [lrange $idle 0 2]"
        }
        if {[llength $faults]} { error "census: activity of [file tail $activity]: [join $faults {; }]" }
        lassign [network_wires $nets] length wire_cap pin_cap unloaded

        # Power: the tree's buffers and gates, and the level's own cells
        # with each macro's estimate added as sign-off adds it
        set estimates [macro_estimates $::env(CENSUS_LIMITS)]
        set tree [power_sum $cells]
        set own {}
        set estimate 0.0
        set slices 0
        foreach cell [sta::network_leaf_instances] {
            set master [get_property $cell ref_name]
            if {$master eq "dtc_slice"} {
                incr slices
                continue
            }
            lappend own $cell
            if {[dict exists $estimates $master]} {
                set estimate [expr {$estimate + [dict get $estimates $master] * 1e-3}]
            }
        }
        set liberty [power_sum $own]
        set total [expr {[lindex $liberty 3] + $estimate}]
        set groups [power_groups]

        set handle [fragment_open ${name}_network]
        puts $handle [format "%s Clock network of the %s at %s, extracted, workload activity" \
            [expr {$name eq "slice" ? 9 : 10}] [expr {$name eq "slice" ? "slice" : "top (slices excluded)"}] \
            [string toupper $corner]]
        puts $handle "  Parasitics: $annotation"
        puts $handle [format "  Activity: %s, scope %s, %d pins annotated, %d not" \
            [file tail $activity] $scope $annotated $unannotated]
        puts $handle ""
        puts $handle [format "  %-40s %12d" "clock nets" [llength $nets]]
        puts $handle [format "  %-40s %12d" "clock buffers" $buffers]
        puts $handle [format "  %-40s %12d" "clock gates" $gates]
        puts $handle [format "  %-40s %12d" "buffers and gates that drive nothing" [llength $unloaded]]
        if {[llength $unloaded]} { puts $handle "    their nets: [lrange $unloaded 0 4]" }
        puts $handle [format "  %-40s %12.1f um" "routed wire length" $length]
        puts $handle [format "  %-40s %12.1f fF" "wire capacitance" $wire_cap]
        puts $handle [format "  %-40s %12.1f fF" "pin capacitance (max of rise, fall)" $pin_cap]
        puts $handle [format "  %-40s %12.1f fF" "total capacitance" [expr {$wire_cap + $pin_cap}]]
        puts $handle ""
        puts $handle [format "  %-40s %9s %9s %9s %9s" "Power (mW)" Internal Switching Leakage Total]
        puts $handle [format "  %-40s %s" "clock buffers and gates" [join [lmap value $tree { milliwatts $value }] " "]]
        foreach group {Sequential Combinational Clock Macro} {
            puts $handle [format "  %-40s %s" "report_power group $group" \
                [join [lmap value [dict get $groups $group] { milliwatts $value }] " "]]
        }
        puts $handle [format "  %-40s %s" "own cells, Liberty" [join [lmap value $liberty { milliwatts $value }] " "]]
        puts $handle [format "  %-40s %39s" "macro estimates of the power limits" [milliwatts $estimate]]
        puts $handle [format "  %-40s %39s" "own total" [milliwatts $total]]
        if {$name eq "top"} {
            puts $handle [format "  %-40s %39d" "slices left out" $slices]
        }
        puts $handle ""
        # Against the sign-off record: one slice's run, or the whole
        # design less its slices
        set figures [record_figures $::env(CENSUS_RECORD)]
        set slice_mw [dict get $figures {dtc_slice power_mw}]
        set signed [expr {$name eq "slice" ? $slice_mw : [dict get $figures {dtc_top power_mw}] - $slices * $slice_mw}]
        set tree_total [lindex $tree 3]
        set label [expr {$name eq "slice" ? "sign-off record" : "sign-off record, whole less the slices"}]
        puts $handle [format "  %-40s %9.2f mW" $label $signed]
        puts $handle [format "  %-40s %+9.2f %%" "own total against the record" [expr {100 * ($total * 1e3 / $signed - 1)}]]
        puts $handle [format "  %-40s %9.2f %%" "clock share of the own total" [expr {100 * $tree_total / $total}]]
        puts $handle [format "  %-40s %9.2f %%" "clock share of the record" [expr {100 * $tree_total * 1e3 / $signed}]]
        puts $handle "clock power, ${name}: [string trim [milliwatts $tree_total]] mW"
        fragment_close $handle ${name}_network
    }

    power {
        # ------------------------------------------------------------------
        # Power at TT from the sign-off record of the same layout
        # ------------------------------------------------------------------
        set record $::env(CENSUS_RECORD)
        set figures [record_figures $record]
        census_load $top_dir top_finish
        set slices 0
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] eq "dtc_slice"} { incr slices }
        }
        set whole [dict get $figures {dtc_top power_mw}]
        set slice [dict get $figures {dtc_slice power_mw}]
        set handle [fragment_open power]
        puts $handle "8 Power at TT, workload activity, from the sign-off record $record"
        puts $handle ""
        puts $handle [format "  %-36s %9.2f mW" "whole design" $whole]
        puts $handle [format "  %-36s %9.2f mW" "one slice, its own run" $slice]
        puts $handle [format "  %-36s %9.2f mW" "$slices slices" [expr {$slices * $slice}]]
        puts $handle [format "  %-36s %9.2f mW" "top's own (whole less the slices)" [expr {$whole - $slices * $slice}]]
        fragment_close $handle power
    }

    default {
        error "census: no part $part"
    }
}
