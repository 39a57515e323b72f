# ============================================================================
# break_floorplan.tcl  Plant floorplan and scan faults in a placed slice
# ============================================================================

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Column A macro turned so that its pins face west
set macro [$block findInst u_lp_w0_h0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# An FP request pin moved to the west edge
place_pin -pin_name rq_fplookup_valid -layer M4 -location {0 60} -force_to_die_boundary

# A cell pushed into the halo above column B
set macro [[$block findInst u_lp_w2_h0.u_macro] getBBox]
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro xMin] + 1000}] [$macro yMax]
        break
    }
}

# The keep-out strip at column C's pins removed
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] > [[[$block findInst u_fp_w0_h0.u_macro] getBBox] xMax]} {
        odb::dbBlockage_destroy $blockage
    }
}

# One scan flop swapped back for a plain one, which breaks its chain
foreach inst [$block getInsts] {
    if {![string match SDFHx1* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set d   [[$inst findITerm D] getNet]
    set clk [[$inst findITerm CLK] getNet]
    set qn  [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
    [$plain findITerm D] connect $d
    [$plain findITerm CLK] connect $clk
    [$plain findITerm QN] connect $qn
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    break
}

# About the area that the clock tree and hold buffers add after placement,
# as unplaced buffers: the placed slice then stands near the finished
# figure, which its own figure must not take
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
for {set index 0} {$index < 2000} {incr index} {
    odb::dbInst_create $block $buffer planted_buffer_$index
}

write_db $::env(BAD_DB)
