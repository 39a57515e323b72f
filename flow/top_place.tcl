# ============================================================================
# top_place.tcl  Repair, legal placement and placed timing of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_stitch
setup_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair: new cells join their neighbours' regions before each legalization
# ----------------------------------------------------------------------------
buffer_ports

# Port buffers stay through every later repair. Setup repair once removed a
# buffer that global placement had left on sch_wr_ready, which buffer_ports
# had passed over, and the port then drove two gates.
proc port_buffers {} {
    set buffers {}
    set open {}
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
        if {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } elseif {[llength $iterms]} {
            lappend open [$bterm getName]
        }
    }
    return [list $buffers $open]
}

lassign [port_buffers] buffers open
foreach inst $buffers { $inst setDoNotTouch 1 }
puts "place: [llength $buffers] port buffers kept, [llength $open] ports without one: [lrange $open 0 9]"

repair_design
adopt_new_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup
adopt_new_cells
detailed_placement

# ----------------------------------------------------------------------------
# Checks and placed timing
# ----------------------------------------------------------------------------
check_placement -verbose
check_macros
check_supplies
check_constrained
lassign [port_buffers] buffers open
# The clocks get trees, and scan_mode is held by case analysis, which
# buffer_ports passes over
set loose [lmap name $open { if {$name in {clk pclk scan_mode}} continue; set name }]
if {[llength $loose]} { error "place: ports without a buffer: [lrange $loose 0 9]" }

report_stage top_place
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 1 \
        > $reports/top_place.$corner.paths.txt
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        >> $reports/top_place.$corner.paths.txt
}
save_stage top_place
