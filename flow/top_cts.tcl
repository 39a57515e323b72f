# ============================================================================
# top_cts.tcl  Clock trees of the top, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_place
setup_layers

# Repairs buffer for the limits and for timing alone, never for crosstalk
plain_repair_timing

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
# 150 um from their registers, at a clock slew of 240 ps. A leaf buffer whose
# registers lie farther than clock_max_wire moves to their centre, and
# legalization puts it in a row there. Buffering those nets along their
# route instead put 150 ps on every register's latency.
set moved 0
foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x0 y0
    set sinks 0
    set far 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {![is_flop [[$sink getMaster] getName]]} { set sinks -1; break }
        lassign [$sink getLocation] x y
        incr sinks
        incr sum_x $x
        incr sum_y $y
        set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
    }
    if {$sinks <= 0 || [ord::dbu_to_microns $far] <= $clock_max_wire} continue
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "cts: $moved leaf buffers moved to their registers"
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
# view gives it at the pin's slew, against the mean arrival at the top's
# registers
proc slice_tree {slew} {
    set file [dict get [lindex [lindex $::blocks 0] 2] ss]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}
    if {![regexp $pattern $text -> template row]} { error "cts: $file has no max_clock_tree_path" }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
    if {![regexp $pattern $text -> index]} { error "cts: $file has no template $template" }
    set slews [split $index ,]
    set delays [split $row ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    lassign [lrange $slews $i-1 $i] s0 s1
    lassign [lrange $delays $i-1 $i] d0 d1
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc report_balance {handle title} {
    global south_slices north_slices
    set arrivals [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $handle $title
    puts $handle [format "Top registers on clk: %d, arrival %.1f to %.1f ps, mean %.1f ps (slow corner, late)" \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    puts $handle [format "%-12s %10s %12s %14s %10s" Slice "Pin (ps)" "Own tree" "Slice flops" "Offset"]
    set offsets [dict create]
    foreach slice [concat $south_slices $north_slices] {
        set arrival [get_property [get_pins $slice/clk] arrival_max_rise]
        set tree [slice_tree [get_property [get_pins $slice/clk] slew_max]]
        set flops [expr {$arrival + $tree}]
        dict set offsets $slice [expr {$flops - $mean}]
        puts $handle [format "%-12s %10.1f %12.1f %14.1f %10.1f" $slice $arrival $tree $flops [dict get $offsets $slice]]
    }
    puts $handle ""
    return $offsets
}

set balance [open $reports/top_cts.balance.txt w]
set offsets [report_balance $balance "As built"]

# A slice that the tree starts earlier than slice_trim_least gets buffers
# ahead of its clock pin, one for each slice_trim_step of the gap. The
# builder left the slices 16 to 45 ps early at the slow corner, and a slice
# that starts early costs hold padding at every one of its outputs.
set trim_master [[ord::get_db] findMaster $slice_trim_buffer]
dict for {slice offset} $offsets {
    if {$offset > -$slice_trim_least} continue
    set count [expr {min($slice_trim_most, max(1, int(round(-$offset / $slice_trim_step))))}]
    set pin [[[block] findInst $slice] findITerm clk]
    set feed [$pin getNet]
    lassign [$pin getAvgXY] ok px py
    $pin disconnect
    for {set i 1} {$i <= $count} {incr i} {
        set name "clkbuf_trim_${slice}_$i"
        set buffer [odb::dbInst_create [block] $trim_master $name]
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create [block] "${name}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        set feed $net
    }
    $pin connect $feed
    puts [format "cts: %s %.1f ps early, %d trim buffers" $slice $offset $count]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_balance $balance "With the trim buffers"
close $balance
puts [exec cat $reports/top_cts.balance.txt]
foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $reports/top_cts.latency.txt
}

# ----------------------------------------------------------------------------
# Clock gates of the port registers
# ----------------------------------------------------------------------------
# The input ports' minimum delay counts from the mean register arrival, and
# that reference shares no clock path with the capturing register, so at the
# slow corner the derates take about a tenth of the whole latency off every
# input's hold slack. Each listed gate gets its own chain of up to
# port_gate_buffers buffers from a net higher up the tree, chosen so that its
# registers come as early before the mean as port_gate_lead (least and most)
# allows. Hung straight onto a higher net, six gates on one net slowed it,
# and another gate below it came 35 ps late.
proc gate_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets up the tree that a chain of buffers could feed the gate from, with the
# lead that each would give by port_gate_delay a buffer, most first
proc gate_feeds {pin} {
    global port_gate_delay port_gate_buffers
    set start [get_property [get_pins [gate_pin_name $pin]] arrival_max_rise]
    set net [$pin getNet]
    set feeds {}
    for {set level 0} {$level < 5} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        set arrival [get_property [get_pins [gate_pin_name $input]] arrival_max_rise]
        for {set count 1} {$count <= $port_gate_buffers} {incr count} {
            lappend feeds [list $net [expr {$start - $arrival - $count * $port_gate_delay}] $count]
        }
    }
    return [lsort -real -decreasing -index 1 $feeds]
}

proc chain_insert {inst feed count prefix} {
    global gate_master
    lassign [$inst getLocation] x y
    set chain {}
    for {set i 1} {$i <= $count} {incr i} {
        set buffer [odb::dbInst_create [block] $gate_master "${prefix}_$i"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create [block] "${prefix}_${i}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        set feed $net
        lappend chain $buffer $net
    }
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $feed
    return $chain
}

proc chain_remove {inst chain old} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $old
    foreach {buffer net} $chain {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Each listed gate tries the feeds whose lead by estimate lies up to
# port_gate_slack beyond the range, and keeps the first whose lead, timed
# with the chain in place, lies inside it. The buffers' delay varies with
# the load and wire of the net that feeds them, so the estimate alone gave
# leads of 4 to 24 ps for an aim of 30 to 55.
set gate_master [[ord::get_db] findMaster $port_gate_buffer]
lassign $port_gate_lead least most
set moved {}
foreach inst [[block] getInsts] {
    set name [string map [list "\\" ""] [$inst getName]]
    if {![matches_any $name $port_gates]} continue
    set pin [$inst findITerm CLK]
    set old [$pin getNet]
    set before [get_property [get_pins [gate_pin_name $pin]] arrival_max_rise]
    set prefix "clkbuf_gate_[expr {[llength $moved] / 3 + 1}]"
    set kept ""
    foreach feed [gate_feeds $pin] {
        lassign $feed net estimate count
        if {$estimate > $most + $port_gate_slack || $estimate < $least - $port_gate_slack} continue
        set chain [chain_insert $inst $net $count $prefix]
        detailed_placement
        estimate_parasitics -placement
        set lead [expr {$before - [get_property [get_pins [gate_pin_name $pin]] arrival_max_rise]}]
        puts [format "cts: %s by %d buffers from %s: %.1f ps earlier, estimate %.1f" $name $count [$net getName] $lead $estimate]
        if {$lead >= $least && $lead <= $most} {
            set kept [format "%.1f ps earlier by %d buffers (estimate %.1f)" $lead $count $estimate]
            break
        }
        chain_remove $inst $chain $old
    }
    if {$kept eq ""} {
        puts "cts: no feed [join $port_gate_lead { to }] ps ahead of $name"
        continue
    }
    lappend moved $pin $name $before
    puts "cts: $name clocked $kept"
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach {pin name before} $moved {
    set after [get_property [get_pins [gate_pin_name $pin]] arrival_max_rise]
    puts [format "cts: %s clocked %.1f ps earlier, all gates placed" $name [expr {$before - $after}]]
}
puts "cts: [expr {[llength $moved] / 3}] of the port registers' clock gates moved up the tree"
read_constraints
relax_scan_enable
estimate_parasitics -placement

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
# Scan chains along the trees
# ----------------------------------------------------------------------------
source $flow_dir/top_scan_order.tcl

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
