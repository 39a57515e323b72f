# ============================================================================
# top_common.tcl  Settings, unit regions and loading for the top's stages
# ============================================================================

source $flow_dir/top_settings.tcl
source $flow_dir/scan_cells.tcl

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# scan_en changes only in scan shift. The stages leave it free of case
# analysis, so that it gets a buffer tree, and bound its paths to the shift
# period, as the shift mode's constraints do, rather than to a core period.
proc relax_scan_enable {} {
    global scan_enable
    set_max_delay -ignore_clock_latency 10000 -from [get_ports $scan_enable]
    set_false_path -hold -from [get_ports $scan_enable]
}

proc load_top_stage {name} {
    load_stage $name
    relax_scan_enable
}

# The netlist comes from the top's own synthesis run, TOP_NETLIST
proc load_top_netlist {} {
    global top
    read_views
    read_verilog $::env(TOP_NETLIST)
    link_design $top
    read_constraints
    relax_scan_enable
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------

# A cell can join a region if it is movable logic: no slice, tap or fixed cell
proc region_candidate {inst} {
    expr {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM FIXED COVER LOCKED}
          && [[$inst getMaster] getType] ne "CORE_WELLTAP"}
}

# Region of a named cell: the first pattern that its name matches
proc unit_region {name} {
    global region_units
    set name [string map [list "\\" ""] $name]
    foreach {pattern region} $region_units {
        if {[string match $pattern $name]} { return $region }
    }
    return ""
}

# Signal nets narrow enough to carry a unit's logic
proc unit_nets {inst} {
    global region_fanout
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $region_fanout} continue
        lappend nets $net
    }
    return $nets
}

proc make_region {name boxes} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    }
    return [odb::dbGroup_create $region $name]
}

# Region of every logic cell: named units seed their regions, the logic
# between units joins the region that reaches it first, breadth first
# through the netlist, and what no unit reaches stays free
proc unit_members {} {
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![region_candidate $inst]} continue
        set region [unit_region [$inst getName]]
        if {$region eq ""} continue
        set member($inst) $region
        lappend queue $inst
    }
    for {set at 0} {$at < [llength $queue]} {incr at} {
        set inst [lindex $queue $at]
        foreach net [unit_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {[info exists member($other)] || ![region_candidate $other]} continue
                set member($other) $member($inst)
                lappend queue $other
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[region_candidate $inst] && ![info exists member($inst)]} { set member($inst) free }
    }
    return [array get member]
}

# Cell area of each region, flops at the size of their scan twins
proc region_areas {members} {
    set areas [dict create]
    dict for {inst region} $members {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[dict exists $areas $region]} { set area [expr {$area + [dict get $areas $region]}] }
        dict set areas $region $area
    }
    return $areas
}

# Only regions that have members are made; free cells join none
proc fill_regions {members boxes} {
    set counts [dict create]
    dict for {inst region} $members { dict incr counts $region }
    set groups [dict create]
    dict for {name list} $boxes {
        if {[dict exists $counts $name]} { dict set groups $name [make_region $name $list] }
    }
    dict for {inst region} $members {
        if {[dict exists $groups $region]} { [dict get $groups $region] addInst $inst }
    }
    puts "regions: members $counts"
}

# With a spine region every row is fenced, and cells of no region have no room
proc all_rows_fenced {} {
    expr {[[ord::get_db_block] findGroup spine] ne "NULL"}
}

# Every region is closed to cells of no region, so each cell that a repair
# adds joins the region it was put in, which keeps the buffers of a long net
# along its route. Others stay free, unless every row is fenced: then one put
# outside every region (over a slice or in a channel) joins the region of its
# driver, else of a load, else the spine.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set fenced [all_rows_fenced]
    set placed 0
    set by_net 0
    foreach inst [$block getInsts] {
        if {![region_candidate $inst] || [$inst getGroup] ne "NULL"} continue
        set group [region_at $inst]
        if {$group ne "NULL"} {
            $group addInst $inst
            incr placed
            continue
        }
        if {!$fenced} continue
        set group [neighbour_region $inst]
        if {$group eq "NULL"} { set group [$block findGroup spine] }
        $group addInst $inst
        incr by_net
    }
    puts "regions: new cells adopted, $placed where they stand, $by_net by their nets"
}

proc neighbour_region {inst} {
    foreach side {INPUT OUTPUT} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne $side || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getGroup] ne "NULL"} { return [$neighbour getGroup] }
            }
        }
    }
    return "NULL"
}

proc region_at {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                return $group
            }
        }
    }
    return "NULL"
}

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------
# As check_constrained, but input ports that drive nothing are let pass:
# apb_paddr[1:0] are unused, and once the port budgets count from a
# register's clock pin (-reference_pin) the timer lists them as unconstrained
proc idle_input {name} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} { return 0 }
    set net [[block] findNet $name]
    expr {$net ne "NULL" && [llength [$net getITerms]] == 0}
}

proc check_top_constrained {} {
    with_output_to_variable found {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set kept {}
    set idle {}
    foreach line [split $found "\n"] {
        if {[regexp {^Warning: There (is|are) } $line]} {
            set heading $line
            continue
        }
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        if {[string match "*unconstrained endpoint*" $heading] && [idle_input $name]} {
            lappend idle $name
        } else {
            lappend kept "$heading $name"
        }
    }
    if {[llength $idle]} { puts "check_setup: idle inputs let pass: $idle" }
    if {[llength $kept] || ([regexp {Warning: There (is|are) } $found] && ![llength $idle])} {
        puts $found
        error "check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# Drivers that have no parasitics, and those that have them in part, once
# a SPEF is read. A driver whose net reaches no load (an unused carry or a
# spare macro bit) has no wire and is left out.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "parasitics: the annotation report has no summary"
    }
    set missing {}
    set partial {}
    set list missing
    foreach line [split $text "\n"] {
        if {[regexp {partially unannotated drivers} $line]} { set list partial }
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            set ends [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
            if {$ends < 2} continue
        }
        lappend $list $name
    }
    return [list $missing $partial $text]
}

# ----------------------------------------------------------------------------
# Strap offsets clear of the pin edges
# ----------------------------------------------------------------------------
# First offset from strap_edge_clearance on, in steps of step, at which no
# strap of a pair pattern comes within strap_edge_clearance of the far edge
proc strap_offset {length width spacing pitch step} {
    global strap_edge_clearance
    for {set offset $strap_edge_clearance} {$offset < $strap_edge_clearance + $pitch} \
        {set offset [expr {$offset + $step}]} {
        set clear 1
        for {set x $offset} {$x < $length} {set x [expr {$x + $pitch}]} {
            foreach strap [list $x [expr {$x + $width + $spacing}]] {
                if {$strap < $length && $strap + $width > $length - $strap_edge_clearance} { set clear 0 }
            }
        }
        if {$clear} { return [format %.3f $offset] }
    }
    error "straps: no offset keeps them $strap_edge_clearance um from both edges"
}

proc m3_offset {} {
    global m3_width m3_spacing m3_pitch m3_offset_step
    set width [ord::dbu_to_microns [[[block] getDieArea] dx]]
    strap_offset $width $m3_width $m3_spacing $m3_pitch $m3_offset_step
}

# ----------------------------------------------------------------------------
# Pins clear of the M3 straps
# ----------------------------------------------------------------------------
# As place_level_pins, but the north and south edges are closed to pins over
# each M3 strap of the power grid, which runs out to both edges: a pin there
# lay on the strap's metal (apb_prdata[13] on VSS)
proc place_top_pins {} {
    global m3_width m3_spacing m3_pitch
    set die [[block] getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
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

    set excludes {}
    for {set x [m3_offset]} {$x < $width} {set x [expr {$x + $m3_pitch}]} {
        foreach strap [list $x [expr {$x + $m3_width + $m3_spacing}]] {
            set from [format %.3f [expr {max(0.0, $strap - $::pin_strap_clearance)}]]
            set to   [format %.3f [expr {min($width, $strap + $m3_width + $::pin_strap_clearance)}]]
            lappend excludes -exclude top:$from-$to -exclude bottom:$from-$to
        }
    }
    place_pins -hor_layers [dict get $::pin_layers hor] -ver_layers [dict get $::pin_layers ver] {*}$excludes
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A synchronizer's second stage follows its first, so that no chain ends on
# a first stage
proc keep_synchronizers {chain} {
    global sync_first_stage sync_second_stage
    set names [lmap stop $chain { [lindex $stop 1] getName }]
    foreach stop $chain {
        set name [[lindex $stop 1] getName]
        if {![matches_any $name $sync_first_stage]} continue
        set second_name [string map $sync_second_stage $name]
        set at [lsearch -exact $names $second_name]
        if {$at < 0} { error "scan: $name has no second stage $second_name in its chain" }
        set second [lindex $chain $at]
        set chain [lreplace $chain $at $at]
        set names [lreplace $names $at $at]
        set first_at [lsearch -exact $names $name]
        set chain [linsert $chain [expr {$first_at + 1}] $second]
        set names [linsert $names [expr {$first_at + 1}] $second_name]
    }
    if {[matches_any [lindex $names end] $sync_first_stage]} {
        error "scan: a chain ends on the first stage [lindex $names end]"
    }
    return $chain
}
