# ============================================================================
# top_recover.tcl  Surplus hold buffers out of the routed top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
lassign [split $signal_layers -] bottom_layer top_layer

# Wires before constraints, as in the ECO, so that the port budgets count
# from the register that sign-off takes
read_views
read_db $out_dir/top_drt.odb
extract_routed $kit_dir/rcx_patterns.rules
read_constraints
relax_scan_enable
setup_layers
plain_repair_timing
extract_routed $kit_dir/rcx_patterns.rules
report_stage top_recover_before none

# ----------------------------------------------------------------------------
# Buffers that the ends behind them can spare
# ----------------------------------------------------------------------------
# Hold repair on placement estimates padded some ends far beyond their need
# on the extracted wires (a walk response bit kept 52 ps at FF behind eight
# buffers). A buffer goes when every end in its fan-out keeps the recovery
# margin at both corners after losing the buffer's delay, taken from the
# worst hold path through it. Each removal is charged to those ends' worst
# slack, whether or not the worst path runs through the buffer, so the
# estimate only errs towards keeping buffers. The routed ECO then repairs
# whatever the new wires leave short.
set ends [dict create]
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $recover_slack_limit] {
        dict set ends $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
}

proc buffer_delay {name corner} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -through [get_pins $name/Y]] 0]
    if {$path eq ""} { return "" }
    set input ""
    set output ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set input [get_property $point arrival] }
        if {$pin eq "$name/Y"} { set output [get_property $point arrival] }
    }
    if {$input eq "" || $output eq ""} { return "" }
    expr {$output - $input}
}

set candidates {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    set delays {}
    foreach corner $corners {
        set delay [buffer_delay $name $corner]
        if {$delay eq ""} break
        lappend delays $delay
    }
    if {[llength $delays] != [llength $corners]} continue
    set fanout [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] { get_full_name $pin }]
    lappend candidates [list [llength $fanout] $name $delays $fanout]
}

set removed {}
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate count name delays fanout
    set spare 1
    foreach corner $corners delay $delays {
        foreach end $fanout {
            if {[dict exists $ends $corner $end]
                && [dict get $ends $corner $end] - $delay < $recover_margin} { set spare 0 }
        }
    }
    if {!$spare} continue
    foreach corner $corners delay $delays {
        foreach end $fanout {
            if {[dict exists $ends $corner $end]} {
                dict set ends $corner $end [expr {[dict get $ends $corner $end] - $delay}]
            }
        }
    }
    lappend removed $name
}
puts [format "recover: %d of %d hold buffers spared by the ends behind them" [llength $removed] [llength $candidates]]

# ----------------------------------------------------------------------------
# Remove them and route the joined nets again
# ----------------------------------------------------------------------------
# remove_buffers strips every buffer when given none, the clock tree too
if {[llength $removed]} {
    set joined {}
    foreach name $removed {
        foreach pin {A Y} { lappend joined [[[[[block] findInst $name] findITerm $pin] getNet] getName] }
    }
    global_route -start_incremental
    remove_buffers {*}$removed
    # The remover keeps a buffer that feeds a port straight through
    set kept [lmap name $removed { expr {[[block] findInst $name] ne "NULL" ? $name : [continue]} }]
    puts "recover: [expr {[llength $removed] - [llength $kept]}] removed, [llength $kept] kept by the remover"

    # Each removed buffer leaves one of its two nets, which now joins both
    set rerouted 0
    foreach name [lsort -unique $joined] {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "recover: $rerouted nets rerouted"
    global_route -end_incremental

    set markers $reports/top_recover.drc.rpt
    detailed_route -output_drc $markers -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
    set left [route_mend]
    if {$left} { error "recover: $left markers left; see $markers" }
    set faults [wiring_faults]
    if {$faults} { error "recover: the wiring check found $faults faults" }
}

check_placement -verbose
check_macros
check_supplies
check_top_constrained

extract_routed $kit_dir/rcx_patterns.rules
report_stage top_recover none
save_stage top_recover
