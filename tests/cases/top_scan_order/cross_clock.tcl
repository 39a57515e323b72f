# ============================================================================
# cross_clock.tcl  One pclk flop of the placed top moved onto clk
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_place

set pclk [[[block] findBTerm pclk] getNet]
set clk  [[[block] findBTerm clk] getNet]
set moved ""
foreach iterm [$pclk getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop [[[$iterm getInst] getMaster] getName]]} {
        set moved $iterm
        break
    }
}
if {$moved eq ""} { error "cross_clock: no scan flop hangs on pclk" }
puts "cross_clock: [[$moved getInst] getName] moved from pclk to clk"
$moved disconnect
$moved connect $clk

save_stage top_place
