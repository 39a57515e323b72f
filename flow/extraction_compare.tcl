# ============================================================================
# extraction_compare.tcl  The router's extraction of the finished top, and its
#                         hold slack at the endpoints that sign-off lists
# ============================================================================
# Loads the finished top as the ECO does, writes the SPEF of the router's
# extraction and, for each endpoint of COMPARE_ENDS (endpoint and sign-off's
# slack in ps), the router's worst hold slack over its corners.

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

set clock_tree_built 1
read_views
read_db $out_dir/top_finish.odb
extract_routed $kit_dir/rcx_patterns.rules
read_constraints
relax_scan_enable
extract_routed $kit_dir/rcx_patterns.rules

set compare_dir $::env(COMPARE_DIR)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $compare_dir/router.spef

set in [open $::env(COMPARE_ENDS)]
set out [open $compare_dir/ends.txt w]
set count 0
while {[gets $in line] >= 0} {
    lassign [split $line \t] end slack
    set pins [get_pins -quiet $end]
    if {[llength $pins] != 1} { error "extraction_compare: no single pin $end" }
    # The property reads in ps here, as the router's time unit is the kit's
    puts $out [format "%s\t%s\t%.2f" $end $slack [get_property $pins slack_min]]
    incr count
}
close $in
close $out
if {!$count} { error "extraction_compare: $::env(COMPARE_ENDS) lists no endpoint" }
puts "extraction_compare: $count endpoints"
