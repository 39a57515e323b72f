# ============================================================================
# top_route_check.tcl  Global route of the placed top and spine overflow
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_place
setup_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment

# A route with no overflow writes no congestion report, so the last run's
# would stand
file delete -force $reports/top_route.congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/top_route.congestion.rpt \
    -guide_file $out_dir/top_route.guide

# ----------------------------------------------------------------------------
# The spine: between the slice rows, from the first column to the last
# ----------------------------------------------------------------------------
set south_top {}
set north_bottom {}
set xs {}
foreach inst [macro_insts] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    if {[$inst getOrient] eq "R0"} { lappend south_top [$box yMax] } else { lappend north_bottom [$box yMin] }
}
if {[llength $south_top] != 4 || [llength $north_bottom] != 4} {
    error "route check: expected four slices in each row"
}
set spine [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$south_top] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$north_bottom]]
lassign $spine sx0 sy0 sx1 sy1

# ----------------------------------------------------------------------------
# Capacity, use and overflow of each layer, in the spine and on the die
# ----------------------------------------------------------------------------
set grid [[block] getGCellGrid]
if {$grid eq "NULL"} { error "route check: global routing left no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [[block] getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# Gcells whose centres lie in the spine
proc inside {edges from to} {
    set found {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set centre [expr {([lindex $edges $i] + [lindex $edges $i+1]) / 2}]
        if {$centre >= $from && $centre < $to} { lappend found $i }
    }
    return $found
}
set columns [inside $grid_x $sx0 $sx1]
set rows_in [inside $grid_y $sy0 $sy1]

lassign [split $route_layers -] low high
set tech [[ord::get_db] getTech]
set rows {}
set failed {}
for {set level [string range $low 1 end]} {$level <= [string range $high 1 end]} {incr level} {
    set layer [$tech findLayer M$level]
    set capacity_sum 0
    set usage_sum 0
    set overflow_sum 0
    set worst 0
    foreach i $columns {
        foreach j $rows_in {
            set capacity [$grid getCapacity $layer $i $j]
            set usage    [$grid getUsage $layer $i $j]
            set capacity_sum [expr {$capacity_sum + $capacity}]
            set usage_sum    [expr {$usage_sum + $usage}]
            if {$usage > $capacity} {
                set overflow_sum [expr {$overflow_sum + $usage - $capacity}]
                set worst [expr {max($worst, $usage - $capacity)}]
            }
        }
    }
    lappend rows [list M$level [$layer getDirection] $capacity_sum $usage_sum $overflow_sum $worst]
    if {$overflow_sum > 0} { lappend failed M$level }
}

set report [open $reports/top_route_check.txt w]
puts $report [format "Spine %.1f to %.1f um across, %.1f to %.1f um high; gcells %d x %d" \
    [ord::dbu_to_microns $sx0] [ord::dbu_to_microns $sx1] [ord::dbu_to_microns $sy0] [ord::dbu_to_microns $sy1] \
    [expr {[llength $grid_x] - 1}] [expr {[llength $grid_y] - 1}]]
puts $report [format "Layer adjustment %.2f on %s" $route_adjustment $route_layers]
puts $report ""
puts $report "Tracks summed over the spine's gcells; the die's totals are in the routing log"
puts $report ""
puts $report [format "%-6s %-10s %12s %12s %10s %10s" Layer Direction Capacity Usage Overflow "Worst cell"]
foreach row $rows {
    puts $report [format "%-6s %-10s %12.0f %12.0f %10.0f %10.0f" {*}$row]
}
puts $report ""
if {[llength $failed]} {
    puts $report "FAIL  spine overflow on [join $failed {, }]"
} else {
    puts $report "PASS  no overflow in the spine on any layer"
}
close $report

save_stage top_route
if {[llength $failed]} {
    puts "route check: spine overflow on [join $failed {, }]; see $reports/top_route_check.txt"
    exit 1
}
puts "route check: no overflow in the spine"
