# ============================================================================
# top_cts.tcl  Clock trees of the top, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_place
setup_layers

# Repairs buffer for the limits and for timing alone, never for crosstalk
set_signoff_aim -off

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The slices' clock pins stay on the tree: their views carry the slice's own
# tree as max_clock_tree_path, and the builder starts each slice that much
# earlier than the top's registers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Tree buffers join no region. With the fences closed, the west block's
# registers were driven from the spine, up to 150 um away, at a clock slew of
# 195 ps: the fences are opened to other cells from here on, and their own
# cells stay inside them.
foreach group [[block] getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} { $region setRegionType INCLUSIVE }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

# The builder left the leaves of the west block's far ends in the spine,
# 150 um from their registers (a clock slew of 240 ps): long tree nets are
# buffered along their route
repair_clock_nets -max_wire_length $clock_max_wire
adopt_new_cells
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Balance of the slices against the top's registers
# ----------------------------------------------------------------------------
# The constraints are read again, so that the port budgets count from the
# registers' mean clock arrival
set clock_tree_built 1
read_constraints
relax_scan_enable
estimate_parasitics -placement
report_clock_latency -digits 1 > $reports/top_cts.latency.txt
report_clock_skew -digits 1

# Arrival at each slice's clock pin plus the slice's own tree, as its slow
# view gives it, against the mean arrival at the top's registers
proc slice_tree {} {
    set file [dict get [lindex [lindex $::blocks 0] 2] ss]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"}
    if {![regexp $pattern $text -> row]} { error "cts: $file has no max_clock_tree_path" }
    return [lindex [split $row ,] 0]
}

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set tree [slice_tree]
set balance [open $reports/top_cts.balance.txt w]
puts $balance [format "Top registers on clk: %d, mean arrival %.1f ps (slow corner, late)" [llength $arrivals] $mean]
puts $balance [format "%-12s %10s %12s %14s %10s" Slice "Pin (ps)" "Own tree" "Slice flops" "Offset"]
foreach slice [concat $south_slices $north_slices] {
    set arrival [get_property [get_pins $slice/clk] arrival_max_rise]
    set flops [expr {$arrival + $tree}]
    puts $balance [format "%-12s %10.1f %12.1f %14.1f %10.1f" $slice $arrival $tree $flops [expr {$flops - $mean}]]
}
close $balance
puts [exec cat $reports/top_cts.balance.txt]
foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/top_cts.latency.txt
}

# Worst clock slews at the registers
set slews {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set handle [open $reports/top_cts.clock_slew.txt w]
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 19] {
    puts $handle [format "%8.1f  %s" {*}$entry]
}
close $handle
puts "cts: worst register clock slew [format %.1f [lindex [lsort -real -decreasing -index 0 $slews] 0 0]] ps"

# ----------------------------------------------------------------------------
# Repair against the built trees
# ----------------------------------------------------------------------------
repair_design
# Setup repair keeps the tree as built: its last pass moved the clocks of
# late registers and left 4,478 hold misses behind it
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# Hold misses by the kind of their startpoint, before they are padded
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $hold_margin] {
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp {^u_slice_\d+/} $start]} {
        set kind slice
    } elseif {[llength [get_ports -quiet $start]]} {
        set kind port
    } else {
        set kind register
    }
    dict incr kinds $kind
}
puts "cts: hold ends under the margin by start: $kinds"

repair_timing -hold -hold_margin $hold_margin
adopt_new_cells
detailed_placement

check_placement -verbose
check_macros
check_supplies
check_top_constrained

report_stage top_cts
save_stage top_cts
