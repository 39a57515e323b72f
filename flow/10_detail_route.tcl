# ============================================================================
# 10_detail_route.tcl  Detailed route on the global guides
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set clock_tree_built 1
load_stage 9_global_route
setup_layers
read_guides $out_dir/9_global_route.guide

# ----------------------------------------------------------------------------
# Route: every marker left stops the flow
# ----------------------------------------------------------------------------
set markers $reports/10_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_layer -verbose 1

set left [route_mend]
puts "detailed route: $left markers left"
if {$left} {
    write_db $out_dir/10_detail_route.failed.odb
    error "detailed route: $left markers left; see $markers"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
set faults [wiring_faults]
if {$faults} { error "detailed route: the wiring check found $faults faults" }

extract_routed $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Hold of the routed slice: ends under routed_hold_margin are padded, and the
# nets of the cells that moved are routed again
# ----------------------------------------------------------------------------
# The global route's estimate can put a port's short path 20 ps or more
# slower than its routed wires give, so the repair there can miss such ends.
proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

if {[sta::worst_slack -min] < $routed_hold_margin} {
    report_stage 10_detail_route_before none
    set before [cell_states]
    global_route -start_incremental
    repair_hold_missed $routed_hold_margin
    detailed_placement
    set touched {}
    dict for {name state} [cell_states] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "routed hold: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $markers -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_layer -verbose 1
    set left [route_mend]
    if {$left} { error "routed hold: $left markers left; see $markers" }
    set faults [wiring_faults]
    if {$faults} { error "routed hold: the wiring check found $faults faults" }
    check_placement -verbose
    check_supplies
    extract_routed $kit_dir/rcx_patterns.rules
}

report_stage 10_detail_route none
save_stage 10_detail_route
