# ============================================================================
# top_hold_report.tcl  Hold buffers and hold needs by path class
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set stage  $::env(HOLD_STAGE)
set output $::env(HOLD_REPORT)

set clock_tree_built 1
load_top_stage $stage
setup_layers

# HOLD_SPEF names extracted parasitics, one file a corner with CORNER in its
# name, for the slack behind the buffers; the needs are placement estimates
set parasitics placement
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(HOLD_SPEF)]
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
}

source $flow_dir/hold_classes.tcl

set classes {tl_walk slice internal scan other_port}
set handle [open $output w]
puts $handle "Stage $stage, every corner"
puts $handle ""

# ----------------------------------------------------------------------------
# Hold buffers by the class of the worst hold path through them
# ----------------------------------------------------------------------------
set buffers {}
foreach inst [[block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers [$inst getName] }
}
set counts [dict create]
set behind [dict create]
foreach class [concat $classes unresolved] { dict set counts $class 0 }
foreach name $buffers {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
    if {$path eq ""} {
        dict incr counts unresolved
        continue
    }
    set class [path_class {*}[path_ends $path]]
    dict incr counts $class
    set bin [expr {min(3, max(-1, int(floor([get_property $path slack] / 10.0))))}]
    dict incr behind "$class $bin"
}
puts $handle [format "Hold buffers: %d" [llength $buffers]]
dict for {class count} $counts { puts $handle [format "  %-12s %6d" $class $count] }
puts $handle ""

# Slack of the worst hold path through each buffer, as the stage stands
puts $handle "Hold buffers by the slack behind them ($parasitics parasitics)"
puts $handle [format "  %-12s %8s %8s %8s %8s %8s" Class "< 0" "0..10" "10..20" "20..30" ">= 30"]
foreach class $classes {
    set row {}
    foreach bin {-1 0 1 2 3} {
        lappend row [expr {[dict exists $behind "$class $bin"] ? [dict get $behind "$class $bin"] : 0}]
    }
    puts $handle [format "  %-12s %8d %8d %8d %8d %8d" $class {*}$row]
}
puts $handle ""

# ----------------------------------------------------------------------------
# Hold needs with the hold buffers taken out
# ----------------------------------------------------------------------------
# remove_buffers strips every buffer when given none, the clock tree too
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
estimate_parasitics -placement

set margin $hold_margin
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $margin]
set table [dict create]
foreach class $classes { dict set table $class [list 0 0.0 0.0] }
set details {}
foreach path $paths {
    lassign [path_ends $path] start end
    set class [path_class $start $end]
    set slack [get_property $path slack]
    lassign [dict get $table $class] count sum worst
    set need [expr {$margin - $slack}]
    dict set table $class [list [incr count] [expr {$sum + $need}] [expr {min($worst, $slack)}]]
    lappend details [list $slack $class $start $end]
}
puts $handle [format "Endpoints under the hold margin of %s ps before repair: %d" $margin [llength $paths]]
puts $handle [format "  %-12s %9s %12s %12s %12s" Class Endpoints "Worst (ps)" "Mean need" "Total need"]
dict for {class entry} $table {
    lassign $entry count sum worst
    set mean [expr {$count ? $sum / $count : 0.0}]
    puts $handle [format "  %-12s %9d %12.1f %12.1f %12.0f" $class $count $worst $mean $sum]
}
puts $handle ""

# ----------------------------------------------------------------------------
# Registers of the input ports by clock gate, before repair
# ----------------------------------------------------------------------------
# The gate is the first clock gate up the tree from the register, or root
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc clock_gate {inst} {
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return root }
        if {[$driver findITerm GCLK] ne "NULL"} { return [string map [list "\\" ""] [$driver getName]] }
        set iterm [$driver findITerm A]
    }
    return root
}

set gates [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lassign [path_ends $path] start end
    if {[path_class $start $end] ne "tl_walk"} continue
    set cell [[block] findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    set clock [get_property [get_pins "[$cell getName]/CLK"] arrival_max_rise]
    regsub {\[.*} $start {} port
    dict lappend gates "$port [clock_gate $cell]" [list [get_property $path slack] [expr {$clock - $mean}]]
}
puts $handle [format "Input port ends under the margin by clock gate, mean register arrival %.1f ps (late)" $mean]
puts $handle [format "  %-16s %-48s %6s %12s %14s" Port Gate Ends "Mean slack" "Clock - mean"]
foreach key [lsort [dict keys $gates]] {
    set entries [dict get $gates $key]
    set slack 0.0
    set offset 0.0
    foreach entry $entries {
        set slack [expr {$slack + [lindex $entry 0]}]
        set offset [expr {$offset + [lindex $entry 1]}]
    }
    set count [llength $entries]
    puts $handle [format "  %-16s %-48s %6d %12.1f %14.1f" {*}$key $count [expr {$slack / $count}] [expr {$offset / $count}]]
}
puts $handle ""

# Need in 10 ps bins
puts $handle "Need by class in 10 ps bins (margin minus slack)"
set bins [dict create]
foreach entry $details {
    lassign $entry slack class
    set bin [expr {int(floor(($margin - $slack) / 10.0)) * 10}]
    dict incr bins "$class $bin"
}
foreach key [lsort -dictionary [dict keys $bins]] {
    puts $handle [format "  %-12s %4d..%-4d %6d" {*}[lrange $key 0 0] [lindex $key 1] [expr {[lindex $key 1] + 10}] \
        [dict get $bins $key]]
}
puts $handle ""

puts $handle "Worst 40 endpoints"
foreach entry [lrange [lsort -real -index 0 $details] 0 39] {
    puts $handle [format "  %8.1f  %-10s %s -> %s" {*}$entry]
}
close $handle
puts "hold report: [llength $buffers] hold buffers, [llength $paths] endpoints under the margin, $output"
