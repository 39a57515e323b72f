# ============================================================================
# top_swap.tcl  Scan twins for the top's flops, in their unit regions
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/top_common.tcl

load_top_stage top_pdn

# A new instance of the same name takes over D, CLK and QN and the old one's
# region; SE goes to the scan enable, and SI stays open until stitching.
set enable [[block] findNet $scan_enable]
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
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}

global_connect
check_supplies
puts "scan swap: $swapped flops swapped, [llength $kept] left plain: [lrange $kept 0 9]"

save_stage top_swap
