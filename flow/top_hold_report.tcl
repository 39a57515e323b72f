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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Shift paths end on a scan flop's SI pin or start or end at a scan port
proc path_class {start end} {
    if {[string match */SI $end] || [string match scan_* $start] || [string match scan_* $end]} {
        return scan
    }
    if {[regexp {^u_slice_\d+/} $start] || [regexp {^u_slice_\d+/} $end]} { return slice }
    if {[regexp {^(tl|walk)_} $start]} { return tl_walk }
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} { return other_port }
    return internal
}

proc path_ends {path} {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set classes {tl_walk slice internal scan other_port}
set handle [open $output w]
puts $handle "Stage $stage, hold with placement parasitics, every corner"
puts $handle ""

# ----------------------------------------------------------------------------
# Hold buffers by the class of the worst hold path through them
# ----------------------------------------------------------------------------
set buffers {}
foreach inst [[block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers [$inst getName] }
}
set counts [dict create]
foreach class [concat $classes unresolved] { dict set counts $class 0 }
foreach name $buffers {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
    if {$path eq ""} {
        dict incr counts unresolved
        continue
    }
    dict incr counts [path_class {*}[path_ends $path]]
}
puts $handle [format "Hold buffers: %d" [llength $buffers]]
dict for {class count} $counts { puts $handle [format "  %-12s %6d" $class $count] }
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
