# ============================================================================
# view_compare.tcl  Boundary slack of the slice: Liberty view or flat netlist
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/view_common.tcl
set_thread_count $::env(THREADS)

set kind      $::env(COMPARE_KIND)
set corner    $::env(COMPARE_CORNER)
set view_dir  $::env(VIEW_DIR)
set out_dir   $::env(COMPARE_DIR)
set lib       $view_dir/dtc_slice_$corner.lib
if {[info exists ::env(COMPARE_LIB)]} { set lib $::env(COMPARE_LIB) }
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Harness: one slice, each port wired to a port of the same name
# ----------------------------------------------------------------------------
set handle [open $view_dir/dtc_slice.v]
set ports {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    }
    if {[regexp {^\s*endmodule} $line]} break
}
close $handle
if {[llength $ports] < 2} { error "view compare: no ports found in $view_dir/dtc_slice.v" }

set harness $out_dir/harness.v
set handle [open $harness w]
puts $handle "module view_harness ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $handle "  $direction $range $name;"
}
puts $handle "  dtc_slice u_slice ([join [lmap port $ports { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $handle "endmodule"
close $handle

# ----------------------------------------------------------------------------
# The slice as its Liberty view in the harness, or as its netlist with its
# wires, linked as the design itself
# ----------------------------------------------------------------------------
# Inside a harness, with the SPEF read by instance path, the wires of the
# slice's port nets lose their delay at the boundary (2 ps to rs_read_tag[0],
# 5 ps of slew into rq_lookup_key[22]'s first buffer), and the view would
# look 2 to 3 ps early for hold.
define_corners $corner
foreach file [concat [kit_cell_libs $corner] $kit_macro_libs] {
    read_liberty -corner $corner $file
}
if {$kind eq "model"} {
    read_liberty -corner $corner $lib
} else {
    read_verilog $view_dir/dtc_slice.v
}
if {$kind eq "model"} {
    read_verilog $harness
    link_design view_harness
} else {
    link_design dtc_slice
    read_spef $view_dir/dtc_slice_$corner.spef
    check_wires "view compare"
}

# ----------------------------------------------------------------------------
# Constraints: those the top puts around a slice, the same for both
# ----------------------------------------------------------------------------
# Ports at the harness are ideal: every slack is the slice's own. The cell
# derate is the top's; flat timing also derates the macro's typical-only
# view twice, as the slice's constraints do.
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
if {$kind ne "model"} {
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
}

# ----------------------------------------------------------------------------
# Worst setup and hold slack through each boundary pin
# ----------------------------------------------------------------------------
set table $out_dir/$kind.$corner.tsv
set handle [open $table w]
puts $handle "port\tdirection\tsetup_ps\thold_ps"
set unset 0
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} { incr unset }
    puts $handle [join [list $name [get_property $port direction] $setup $hold] "\t"]
}
close $handle
puts "view compare: $kind $corner [llength $data_inputs] inputs [llength [all_outputs]] outputs, $unset without a slack, in $table"
