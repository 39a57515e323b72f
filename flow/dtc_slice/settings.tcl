# ============================================================================
# settings.tcl  Layout settings of the slice
# ============================================================================

set top          dtc_slice
set flow_sdc     constraints/dtc_slice_func.sdc
set scan_enable  scan_en
set corners      {ss ff}
set blocks       {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Planned utilization of the finished slice, which sized the outline, and
# of the placed slice, which lacks the clock tree, hold buffers and repair
# after the tree (2.9 points of the core)
set utilization            0.56
set placed_utilization     0.531
set utilization_tolerance  0.015
set aspect_ratio           [expr {111.0 / 114.0}]
set read_path_share        0.55
set macro_halo             {1.08 0.54}
set pin_keepout            3.0
set pin_keepout_density    50
set pin_keepout_above      8.0
set seam_keepout_width     10.0
set seam_keepout_height    24.0

# Port buffers, repair, the clock tree and hold buffers grew the cell area
# by 13% from the scan netlist to the first routed slice, which then stood
# at 57.8% with an outline sized for 8%
set area_growth            1.13

# Outline fixed at the RTL freeze. The routed slice of the frozen RTL stood
# at 57.3% of a 144.02 x 140.13 um core, so the core is grown to 56% at the
# same aspect ratio, on whole sites and rows: 20,644 um2 of core and a die of
# 149.958 x 146.070 um (21,904 um2)
set frozen_core            {145.638 141.75}

# 2.16 um is a whole number of rows and of M4 tracks, so the macros' M4
# pins stand on tracks
set core_margin            2.16

# Macros of a column stand this far apart: abutted, the wire from a lower
# macro's top pin broke M4 spacing to the obstruction of the one above
set macro_gap              2.16

# Macro columns, west to east, each listed north to south
set macro_columns {
    A {orient MY pins east pattern {u_lp_w0_h0* u_lp_w0_h1* u_lp_w1_h0* u_lp_w1_h1*}}
    B {orient R0 pins west pattern {u_lp_w2_h0* u_lp_w2_h1* u_lp_w3_h0* u_lp_w3_h1*}}
    C {orient MY pins east back_to_back B pattern {u_fp_w0_h0* u_fp_w0_h1* u_fp_w1_h0* u_fp_w1_h1*}}
}

# ----------------------------------------------------------------------------
# Pins by interface: edge and span as shares of the edge, west to east
# ----------------------------------------------------------------------------
set pin_layers {hor M4 ver M5}

# The walk, write and reference-count channels run to the top's east block.
# Placed among the other miss-status pins, they were packed at the densest
# pitch over 40 um, and the top's spine ran out of horizontal tracks where
# their wires turned east, so they have a span of their own.
set pin_groups {
    lp    {top 0.00 0.36 {rq_lookup_* rs_lookup_credit rq_begin_* rs_begin_credit
                          rs_read_* rq_read_credit rq_read_late_credit}}
    mshr  {top 0.36 0.56 {rq_complete_* rs_complete_credit rq_walkword_* rq_accepted_*
                          rq_compare_* rq_command_* rs_done rs_ready clk rst_n scan_*}}
    walk  {top 0.56 0.78 {rs_walk_* rq_walk_credit rs_write_* rq_write_credit rs_refcnt_*
                          rq_refcnt_credit}}
    fp    {top 0.78 1.00 {rq_fplookup_* rs_fplookup_credit rq_fpinsert_* rs_fpinsert_credit
                          rs_fpresult_* rq_fpresult_credit}}
}

# ----------------------------------------------------------------------------
# Routing: M7 stays free for the top
# ----------------------------------------------------------------------------
set signal_layers  M2-M6
set clock_layers   M4-M6
set top_layer      M6

set filler_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Share of each layer's tracks that global routing keeps back for the
# detailed router. M2 carries the pin access and keeps more. At 0.25 on every
# layer a few gcells beside the FP column stayed one track over, and at 0.15
# above M2 one or two in the interface strip did, while detailed routing
# closed every layout without a marker in under a minute.
set route_adjustment {M2 0.20 M3-M6 0.10}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# At 0.60 global routing overflowed by 76 tracks in the LP read path and at
# the column tops; 0.50 spreads the logic over the free core (47% full)
set place_density  0.50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Tree wires are estimated at M5's resistance, where the tree is routed,
# rather than at the kit's mean of 51 ohm/um. The tree is built of LVT
# buffers: with RVT ones it took 7 to 9 levels and 365 to 396 ps to the flops
# at SS, and 1,287 buffers. A BUFx12f leaks 8 nW at TT in LVT, so the
# faster tree costs no power that counts. Slew aims of 35 to 70 ps and skew
# limits of 20 to 40 ps gave no shorter tree.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     30
set clock_max_slew     45
set macro_clock_pin    clk
set clock_gate_pattern ICG*
set clock_gate_output  GCLK

# A BUFx4 beside a leaf clocked its macro 10 to 20 ps after the leaf's
# registers; a BUFx8 clocks it with them
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Hold is repaired at both corners, the fast one binding, with this margin
# over the Liberty's checks (50 ps at every macro input), after the tree and
# again on global routes. With 5 ps on global routes, sign-off read 2 ps of
# hold slack at FF on the routed slice.
set hold_margin        10
set route_hold_margin  10
# Hold margin of the repair on the routed slice's extracted wires (stage
# 10): sign-off read 0.9 ps less hold than these wires gave in R5
set routed_hold_margin 2.0
set setup_margin       0

# ----------------------------------------------------------------------------
# Scan: chains per clock, blocks on them, ports, and flops left out
# ----------------------------------------------------------------------------
set scan_chains       {clk 4}
set scan_blocks       {}
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_exempt       {}
set sync_first_stage  {*_sync.stage1*}
set sync_second_stage {stage1 stage2}
