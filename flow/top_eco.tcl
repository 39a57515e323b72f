# ============================================================================
# top_eco.tcl  Timing ECO of the routed top on extracted wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
lassign [split $signal_layers -] bottom_layer top_layer

# Wires before constraints, so that the port budgets' reference register is
# the one nearest the mean arrival on the extracted wires, as sign-off takes
# it. Read on estimates, it lay elsewhere, and the flow and sign-off timed
# the ports apart. The constraints' port loads count only from the next
# extraction on, hence the second one.
# The wires are read from the extraction of top_rcx.tcl, sign-off's kind,
# on which the router's timing reads hold as sign-off does; new and moved
# nets get placement estimates.
read_views
read_db $out_dir/top_recover.odb
read_spef $out_dir/top_recover.spef
read_constraints
relax_scan_enable
setup_layers
plain_repair_timing
read_spef $out_dir/top_recover.spef
report_stage top_eco_before none

# ----------------------------------------------------------------------------
# Repair, only where the routed top misses
# ----------------------------------------------------------------------------
# Each check is repaired only where it misses, hold before setup as on
# global routes: the hold repair pads with a margin of its own, and put 910
# buffers into a top whose hold was met by 7.9 ps
if {[sta::worst_slack -max] >= $eco_setup_margin && [sta::worst_slack -min] >= $eco_hold_margin} {
    puts "eco: the routed top meets setup and hold with their margins; nothing to repair"
    report_stage top_eco none
    save_stage top_eco
    exit 0
}

# Cells as routed: every new, resized or moved cell has its nets rerouted
proc cell_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set before [cell_states]

global_route -start_incremental
# The hash's first stage takes the input ports' longest and shortest paths
# at once: kept from breaking setup, hold repair left -1.3 ps there with
# 21 ps of setup slack in hand, and allowed to, it met hold by 4.9 ps and
# setup by 12.2 ps
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_hold_missed $eco_hold_margin
}
if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
}
adopt_new_cells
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
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route the touched nets: every marker left stops the flow
# ----------------------------------------------------------------------------
set markers $reports/top_eco.drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
set left [route_mend]
if {$left} { error "eco: $left markers left; see $markers" }
set faults [wiring_faults]
if {$faults} { error "eco: the wiring check found $faults faults" }

check_placement -verbose
check_macros
check_supplies
check_top_constrained

extract_routed $kit_dir/rcx_patterns.rules
report_stage top_eco none
save_stage top_eco
