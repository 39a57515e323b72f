# ============================================================================
# top_grt.tcl  Global route of the top, repair on its wires, route again
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
load_top_stage top_cts
setup_layers
plain_repair_timing
foreach {layers share} $grt_adjustment {
    set_global_routing_layer_adjustment $layers $share
}

# ----------------------------------------------------------------------------
# Route: any gcell edge over its adjusted capacity stops the flow
# ----------------------------------------------------------------------------
# The router accepts edges over the adjusted capacity while they have free
# tracks and lists them in the congestion report, so that is counted. A
# route that finds none leaves the last route's markers in the design and
# writes those into its report, so they are cleared before each route.
proc clear_route_markers {} {
    set category [[block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} return
    odb::dbMarkerCategory_destroy $category
    if {[[block] findMarkerCategory "Global route"] ne "NULL"} {
        error "global route: the last route's markers could not be cleared"
    }
}

proc overflow_edges {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set congestion $reports/top_grt_first.congestion.rpt
file delete -force $congestion
clear_route_markers
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
puts "global route: [overflow_edges $congestion] gcell edges over capacity"
report_stage top_grt_first global_routing

# ----------------------------------------------------------------------------
# Repair on the routed estimates, then route again whole
# ----------------------------------------------------------------------------
repair_design

# Setup alone here; hold is repaired on the extracted wires of the routed
# top (top_eco.tcl). The global route puts most clock wire on M2 and M3, so
# its estimate clocked the latest registers at 837 ps against 730 ps once
# extracted, and hold repair on it padded 1,136 ends with 9,905 buffers, most
# of them on scan paths with 20 ps or more in hand after routing. Setup
# repair keeps the tree as built.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
adopt_new_cells
detailed_placement

set congestion $reports/top_grt.congestion.rpt
file delete -force $congestion
clear_route_markers
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
set overflow [overflow_edges $congestion]
puts "global route: $overflow gcell edges over capacity after repair"

# ----------------------------------------------------------------------------
# Hot spots: cells round each edge over capacity spread, then route again
# ----------------------------------------------------------------------------
# An edge that the route leaves over its adjusted capacity lies in a cluster
# of cells denser than the spine's mean. The cells within hotspot_window of
# every such edge seen so far get padding on either side, one site more each
# round, and are placed again, for up to hotspot_rounds rounds.
proc overflow_boxes {file} {
    set boxes {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {bbox} $line]} {
            close $handle
            error "global route: unread congestion line: $line"
        }
    }
    close $handle
    return $boxes
}

proc spread_hotspots {boxes sites} {
    global hotspot_window
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set padded {}
    foreach inst [[block] getInsts] {
        if {![region_candidate $inst]} continue
        set b [$inst getBBox]
        set cx [expr {([$b xMin] + [$b xMax]) / 2.0 / $dbu}]
        set cy [expr {([$b yMin] + [$b yMax]) / 2.0 / $dbu}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$cx > $x0 - $hotspot_window && $cx < $x1 + $hotspot_window &&
                $cy > $y0 - $hotspot_window && $cy < $y1 + $hotspot_window} {
                lappend padded $inst
                break
            }
        }
    }
    puts "hot spots: [llength $boxes] edges, [llength $padded] cells padded by $sites sites"
    set_placement_padding -instances $padded -left $sites -right $sites
    detailed_placement
    set_placement_padding -instances $padded -left 0 -right 0
}

set hot_boxes {}
for {set round 1} {$overflow && $round <= $hotspot_rounds} {incr round} {
    set hot_boxes [concat $hot_boxes [overflow_boxes $congestion]]
    spread_hotspots $hot_boxes $round
    estimate_parasitics -placement
    file delete -force $congestion
    clear_route_markers
    global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion
    set overflow [overflow_edges $congestion]
    puts "global route: $overflow gcell edges over capacity after round $round of the hot spots"
}
# What the spreading leaves may use the reserve, one track on an edge whose
# adjusted capacity is 6 tracks or more, so that a free track is left under
# the 15% reserve, on at most grt_reserve_edges edges. Anything more stops.
proc reserve_edges {file} {
    set accepted {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
            lappend accepted [list $capacity $usage]
        } elseif {[regexp {capacity} $line]} {
            close $handle
            error "global route: unread congestion line: $line"
        }
    }
    close $handle
    return $accepted
}

if {$overflow} {
    set edges [reserve_edges $congestion]
    if {[llength $edges] != $overflow} {
        error "global route: $overflow edges counted, [llength $edges] read in $congestion"
    }
    foreach edge $edges {
        lassign $edge capacity usage
        if {$usage - $capacity > 1 || $capacity < 6 || $overflow > $grt_reserve_edges} {
            error "global route: $overflow gcell edges over capacity; see $congestion"
        }
        puts "global route: edge of $capacity tracks takes $usage, one from the reserve"
    }
}


check_placement -verbose
check_macros
check_supplies
check_top_constrained

report_stage top_grt global_routing
write_guides $out_dir/top_grt.guide
save_stage top_grt
