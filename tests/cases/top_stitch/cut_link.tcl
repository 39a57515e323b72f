# ============================================================================
# cut_link.tcl  Open one slice link of chain 0 before stitching
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_gpl

set iterm [[[block] findInst u_slice_5] findITerm {scan_in[0]}]
puts "cut_link: u_slice_5/scan_in\[0\] taken off [[$iterm getNet] getName]"
$iterm disconnect

save_stage top_gpl
