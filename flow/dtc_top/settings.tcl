# ============================================================================
# settings.tcl  Layout settings of the top level
# ============================================================================

set top          dtc_top
set flow_sdc     constraints/dtc_top_func.sdc
set scan_enable  scan_en
set corners      {ss ff}

# Hardened slices, from their own views
set slice_views  $::env(OUT_DIR)/../dtc_slice/views
set blocks [list [list dtc_slice $slice_views/dtc_slice.lef \
    [dict create ss $slice_views/dtc_slice_ss.lib ff $slice_views/dtc_slice_ff.lib]]]

# ----------------------------------------------------------------------------
# Floorplan: slices in two rows about the spine, west and east blocks
# ----------------------------------------------------------------------------
set die_aspect     0.5
set spine_height   42.0
set west_width     26.0
set east_width     26.0
set slice_channel  10.0
set south_slices   {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set north_slices   {u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set south_orient   R0
set north_orient   MX

# ----------------------------------------------------------------------------
# Pins by interface: edge and span as shares of the edge
# ----------------------------------------------------------------------------
set pin_layers {hor M4 ver M5}
set pin_groups {
    apb   {top    0.00 1.00 {apb_* pclk presetn}}
    test  {bottom 0.00 1.00 {clk rst_n scan_*}}
    tl    {left   0.00 1.00 {tl_*}}
    sch   {right  0.00 1.00 {sch_* walk_*}}
}

# ----------------------------------------------------------------------------
# Routing: M7 over the slices, M8 and M9 for power only
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density  0.60

# ----------------------------------------------------------------------------
# Scan: chains 0 to 3 on clk through every slice, chain 4 on pclk
# ----------------------------------------------------------------------------
set scan_chains       {clk 4 pclk 1}
set scan_blocks       {u_slice_* {clk 4}}
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_exempt       {u_reset_*}
set sync_first_stage  {*_sync.stage1*}
set sync_second_stage {stage1 stage2}
