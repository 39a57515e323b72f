# ============================================================================
# 4_scan_swap.tcl  Swap each plain flop for its scan twin
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/scan_cells.tcl

load_stage 3_pdn

# OpenROAD's scan_replace fails on ASAP7, so the swap is done in the
# database: a new instance of the same name takes over D, CLK and QN, and SE
# goes to the scan enable. SI stays open until the chains are stitched.
set db       [ord::get_db]
set enable   [[block] findNet $scan_enable]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create [block] $scan_enable]
    [[block] findBTerm $scan_enable] connect $enable
}

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[matches_any $name $scan_exempt]} {
        lappend kept $name
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] [$db findMaster $twin] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    incr swapped
}

global_connect
check_supplies
puts "scan swap: $swapped flops swapped, [llength $kept] left plain: [lrange $kept 0 9]"

save_stage 4_scan_swap
