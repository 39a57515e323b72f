# ============================================================================
# synth.tcl  gatesyn script for one level
# ============================================================================

set top      $::env(SYNTH_TOP)
set rtl      $::env(SYNTH_RTL)
set sdc      $::env(SYNTH_SDC)
set out_dir  $::env(SYNTH_OUT)
set reports  $out_dir/reports
file mkdir $reports

source $::env(FLOW_DIR)/kit.tcl

# ----------------------------------------------------------------------------
# Libraries: the slow corner, macros last since the first sets the units
# ----------------------------------------------------------------------------
read_liberty {*}[kit_cell_libs ss]
read_liberty {*}$kit_macro_libs
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach file $::env(SYNTH_BLOCK_LIBS) { read_liberty $file }
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs
flow_source $kit_rc_script

set_dont_use [kit_dont_use]
set_tie_cells -high $kit_tie_hi -low $kit_tie_lo -per_port
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Registers keep their names and count, so that the netlist can be held
# register by register against the RTL at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set boxes $::env(SYNTH_BLACKBOXES)
}
set read_options [list -top $top]
foreach box $boxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$rtl

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth.registers.tsv
report_results                 > $reports/synth_results.txt
report_cell_usage              > $reports/synth_cells.txt
report_estimate -path_count 4  > $reports/synth_estimate.txt
report_checks -path_count 20   > $reports/synth_paths.txt
