# ============================================================================
# common.tcl  Views, corners and checkpoints shared by every stage
# ============================================================================

set level     $::env(LEVEL)
set flow_dir  $::env(FLOW_DIR)
set out_dir   $::env(OUT_DIR)
set reports   $out_dir/reports
file mkdir $reports

set_thread_count $::env(THREADS)

source $flow_dir/kit.tcl

# Commands of the layout tool that the stages call by role
source $::env(PNR_HOOKS)
source $flow_dir/$level/settings.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Hardened blocks come from settings.tcl as {name lef {corner lib ..}}
proc read_views {} {
    global kit_tech_lef kit_cell_lefs kit_macro_lefs kit_macro_libs blocks
    read_lef $kit_tech_lef
    foreach file [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $file }
    foreach block $blocks { read_lef [lindex $block 1] }

    define_corners {*}$::corners
    foreach corner $::corners {
        foreach file [concat [kit_cell_libs $corner] $kit_macro_libs] {
            read_liberty -corner $corner $file
        }
        foreach block $blocks {
            read_liberty -corner $corner [dict get [lindex $block 2] $corner]
        }
    }
}

proc read_constraints {} {
    global kit_rc_script
    read_sdc $::flow_sdc

    # The flow leaves scan_en free of case analysis, so that it gets a buffer
    # tree and shift paths get repaired. Sign-off holds it in each mode.
    unset_case_analysis [get_ports $::scan_enable]

    source $kit_rc_script
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_dont_use [kit_dont_use]

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc load_netlist {} {
    global out_dir top
    read_views
    read_verilog $out_dir/1_synth.v
    link_design $top
    read_constraints
}

proc load_stage {name} {
    global out_dir
    read_views
    read_db $out_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global out_dir
    write_db  $out_dir/$name.odb
    write_def $out_dir/$name.def
    write_verilog -remove_cells [list $::kit_tap] $out_dir/$name.v
}

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------
proc block {} { return [ord::get_db_block] }

proc macro_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every power and ground pin of every instance is on a supply net
proc check_supplies {} {
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
}

# Every macro is fixed, inside the core, and clear of the others
proc check_macros {} {
    set core [[block] getCoreArea]
    set boxes {}
    foreach inst [macro_insts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Every timing endpoint is constrained, every register clocked
proc check_constrained {} {
    with_output_to_variable found {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    if {[regexp {Warning: There (is|are) } $found]} {
        puts $found
        error "check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Parasitics: placement, global_routing, or none where extracted ones are read
proc report_stage {name {parasitics placement}} {
    global reports
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
    set file $reports/$name.timing.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -digits 1 >> $file
    }
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
# Each group of settings.tcl names an edge and a span as shares of that edge
proc place_level_pins {} {
    set die [[block] getDieArea]
    set width  [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set grouped {}
    foreach {group spec} $::pin_groups {
        lassign $spec edge from to patterns
        set length [expr {$edge in {top bottom} ? $width : $height}]
        set ports [get_ports $patterns]
        if {![llength $ports]} { error "pins: group $group names no port" }
        set_io_pin_constraint -pin_names $ports \
            -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
        foreach port $ports { lappend grouped [get_full_name $port] }
    }
    set loose {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $grouped} { lappend loose [$bterm getName] }
    }
    if {[llength $loose]} { error "pins: no group holds [lrange $loose 0 9]" }
    place_pins -hor_layers [dict get $::pin_layers hor] -ver_layers [dict get $::pin_layers ver]
}

proc setup_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
