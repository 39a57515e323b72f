# ============================================================================
# top_crossings.tcl  Nets crossing each slice column boundary of a DEF
# ============================================================================

# Reads the views and the placed DEF, and counts for each boundary between
# slice columns the signal nets whose pins lie on both sides of it.
source $::env(FLOW_DIR)/kit.tcl
read_lef $kit_tech_lef
foreach file [concat $kit_cell_lefs $kit_macro_lefs] { read_lef $file }
read_lef $::env(SLICE_LEF)
read_def $::env(CROSSINGS_DEF)

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# ----------------------------------------------------------------------------
# Column boundaries: the middle of each channel, and the side blocks' edges
# ----------------------------------------------------------------------------
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
}
if {[dict size $columns] != 4} { error "crossings: expected four slice columns, found [dict size $columns]" }
set starts [lsort -integer [dict keys $columns]]
set cuts [list [list "west block | column 0" [lindex $starts 0]]]
for {set c 0} {$c < 3} {incr c} {
    set end [dict get $columns [lindex $starts $c]]
    lappend cuts [list "column $c | column [expr {$c + 1}]" [expr {($end + [lindex $starts $c+1]) / 2}]]
}
lappend cuts [list "column 3 | east block" [dict get $columns [lindex $starts 3]]]

# ----------------------------------------------------------------------------
# Span of each signal net
# ----------------------------------------------------------------------------
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set low {}
    set high {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$low eq "" || $x < $low} { set low $x }
        if {$high eq "" || $x > $high} { set high $x }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$low eq "" || $x < $low} { set low $x }
        if {$high eq "" || $x > $high} { set high $x }
    }
    if {$low ne "" && $high > $low} { lappend spans [list $low $high] }
}
if {![llength $spans]} { error "crossings: no signal net spans any distance" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(CROSSINGS_REPORT) w]
puts $report "Nets crossing each column boundary in [file tail $::env(CROSSINGS_DEF)]"
puts $report ""
puts $report [format "%-24s %10s %8s" Boundary "x (um)" Nets]
foreach cut $cuts {
    lassign $cut name x
    set count 0
    foreach span $spans {
        if {[lindex $span 0] < $x && [lindex $span 1] > $x} { incr count }
    }
    puts $report [format "%-24s %10.2f %8d" $name [um $x] $count]
}
close $report
puts "crossings: [llength $spans] nets with a span; report in $::env(CROSSINGS_REPORT)"
