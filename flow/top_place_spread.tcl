# ============================================================================
# top_place_spread.tcl  Placed top spread where the spine overflows
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set round $::env(SPREAD_ROUND)
load_top_stage top_place
setup_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment

# The spine route check routes the saved placement in a session of its own.
# A second route in one session starts from the first one's history and can
# clear an edge that a fresh route leaves, so each round is a fresh session
# that routes exactly as the check does.
file delete -force $reports/top_place_spread.congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/top_place_spread.congestion.rpt

# ----------------------------------------------------------------------------
# Spine gcells over capacity, as the check counts them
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
    error "place spread: expected four slices in each row"
}
set sx0 [tcl::mathfunc::min {*}$xs]
set sx1 [tcl::mathfunc::max {*}$xs]
set sy0 [tcl::mathfunc::max {*}$south_top]
set sy1 [tcl::mathfunc::min {*}$north_bottom]

set grid [[block] getGCellGrid]
if {$grid eq "NULL"} { error "place spread: global routing left no gcell grid" }
set die [[block] getDieArea]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]

lassign [split $route_layers -] low high
set tech [[ord::get_db] getTech]
set hot {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [lindex $grid_x $i+1]
    if {($x0 + $x1) / 2 < $sx0 || ($x0 + $x1) / 2 >= $sx1} continue
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [lindex $grid_y $j+1]
        if {($y0 + $y1) / 2 < $sy0 || ($y0 + $y1) / 2 >= $sy1} continue
        for {set level [string range $low 1 end]} {$level <= [string range $high 1 end]} {incr level} {
            set layer [$tech findLayer M$level]
            if {[$grid getUsage $layer $i $j] > [$grid getCapacity $layer $i $j]} {
                lappend hot [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
                puts [format "place spread: M%d over capacity in the gcell at %.2f %.2f um" $level \
                    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
            }
        }
    }
}

if {![llength $hot]} {
    puts "place spread: round $round, the spine routes with no overflow"
    exit
}
if {$round > $place_spread_rounds} {
    puts "place spread: round $round, the spine still overflows after $place_spread_rounds rounds, in [llength $hot] gcells"
    exit
}

# ----------------------------------------------------------------------------
# Cells round each hot gcell padded and placed again
# ----------------------------------------------------------------------------
# A site on either side is enough to move the route off the edge; the route
# near capacity answers a small move with new edges elsewhere as often as
# not, so the rounds go on with one site while any is left. The placement is
# saved again, and the next round routes it afresh.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set padded {}
foreach inst [[block] getInsts] {
    if {![region_candidate $inst]} continue
    set b [$inst getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]
    foreach box $hot {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 - $hotspot_window && $cx < $x1 + $hotspot_window &&
            $cy > $y0 - $hotspot_window && $cy < $y1 + $hotspot_window} {
            lappend padded $inst
            break
        }
    }
}
puts "place spread: round $round, [llength $hot] gcells over capacity, [llength $padded] cells padded by a site"
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
check_placement -verbose

report_stage top_place_spread_$round
save_stage top_place
puts "place spread: round $round saved a new placement"
