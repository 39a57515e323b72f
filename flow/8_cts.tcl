# ============================================================================
# 8_cts.tcl  Clock tree, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 7_place
setup_layers

# ----------------------------------------------------------------------------
# Macro clock pins off the clock before the tree
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, and hold repair would pay for the gap at every
# macro input. They are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [macro_insts] {
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "cts: [$inst getName] has no clock" }
    lappend macro_clocks $inst [$net getName]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock gates beside their registers
# ----------------------------------------------------------------------------
# Global placement leaves a gate where its enable logic pulls it, a median
# 32 um from the registers that it clocks, and the tree then runs a branch of
# its own out to them behind the gate. Each gate moves to the centre of its
# registers before the tree is built, and its enable wire grows instead.
set gates 0
foreach inst [[block] getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $clock_gate_output] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sinks
        incr sum_x $x
        incr sum_y $y
    }
    if {!$sinks} continue
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setPlacementStatus PLACED
    incr gates
}
puts "cts: $gates clock gates moved to the centre of their registers"
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

# ----------------------------------------------------------------------------
# Macros onto the register tree, each by a buffer of its own
# ----------------------------------------------------------------------------
# Leaves are nets of the ungated tree, reached from the clock root through
# buffers alone, that drive rising-edge flops and come from a buffer. A leaf
# behind a clock gate would clock its macro only when the gate is open, which
# changes the logic. Each macro gets a buffer beside its nearest leaf buffer,
# fed from the same net, so that it is clocked with that leaf's registers.
# Hung on a leaf net, a macro came 40 to 60 ps after the registers; hung on
# the net above, it slowed whole branches by 100 ps.
proc leaf_drivers {root} {
    set found {}
    set queue [list $root]
    set seen [dict create [$root getName] 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $driver ne ""
                && [string match BUF* [[$driver getMaster] getName]]} {
                dict set found [$net getName] $driver
            }
            if {![string match BUF* $master]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set next [$output getNet]
                if {$next eq "NULL" || [dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue $next
            }
        }
    }
    return [dict values $found]
}

proc centre_distance {box x y} {
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

set roots [lsort -unique [lmap {inst root} $macro_clocks { set root }]]
if {[llength $roots] != 1} { error "cts: the macros are clocked from [llength $roots] nets: $roots" }
set leaves [leaf_drivers [[block] findNet [lindex $roots 0]]]
if {![llength $leaves]} { error "cts: the tree has no ungated buffered leaf" }
puts "cts: [llength $leaves] ungated leaves"
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]

foreach {inst root} $macro_clocks {
    set pin [$inst findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] ok px py
    if {!$ok} { error "cts: [$inst getName]/$macro_clock_pin has no shape" }
    set best ""
    foreach driver $leaves {
        set distance [centre_distance [$driver getBBox] $px $py]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
    lassign $best distance driver
    set feed [[$driver findITerm A] getNet]

    set name "clkbuf_macro_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create [block] $macro_buffer $name]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s clocked by %s from %s, beside %s, %.1f um away" [$inst getName] $name \
        [$feed getName] [$driver getName] [ord::dbu_to_microns $distance]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
# The constraints are read again, so that the port budgets count from the
# registers' mean clock arrival
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach {inst root} $macro_clocks {
    foreach corner $corners {
        report_arrival -scene $corner -digits 1 [get_pins [$inst getName]/$macro_clock_pin]
    }
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

check_placement -verbose
check_macros
check_supplies
check_constrained

report_stage 8_cts
save_stage 8_cts
