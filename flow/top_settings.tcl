# ============================================================================
# top_settings.tcl  Settings of the top's own layout stages
# ============================================================================

# Read after flow/dtc_top/settings.tcl, whose outline sizes, slice rows,
# corners and scan settings stand; what follows adds to them or narrows them.

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# TOP_SLICE_VIEWS points the top at other views of the slice, such as a
# stand-in abstract made before the slice flow has placed a slice.
if {[info exists ::env(TOP_SLICE_VIEWS)] && $::env(TOP_SLICE_VIEWS) ne ""} {
    set slice_views $::env(TOP_SLICE_VIEWS)
}
set blocks [list [list dtc_slice $slice_views/dtc_slice.lef [dict create ss $slice_views/dtc_slice_ss.lib \
    ff $slice_views/dtc_slice_ff.lib tt $slice_views/dtc_slice_tt.lib]]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set row_height     0.27
set site_width     0.054

# Slice columns stand on a common multiple of the site and the M5 pitch, so
# that the slices' M5 pins stay on the top's tracks in both orientations
set column_grid    0.432

# Rows are cut this far from the slices. Across the spine they stop sixteen
# rows short of the slices' pin edges, where the slices' M5 pins turn into
# the spine. With cells up to 0.54 um from them, the spine's outer rows kept
# M2 and M4 one track over at the kit's global-route adjustment; at eight
# rows, the spine route check on release 1.5's netlist still found 13 to 17
# gcells over capacity along the north slices, and at sixteen 1 to 3.
set slice_halo     {1.0 4.32}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Cells by name, the first pattern that fits deciding; the logic between
# named cells joins the nearest one through the netlist. Regions are closed
# fences here. Only the logic on the two 512-bit buses is fenced: the hash in
# the west block and the walk-response word select in the east block. The
# rest is free, and timing-driven placement puts it in the spine beside the
# slices' pin edges, since the blockages leave it no other room. Fencing
# every unit to its block (spine, west_block and east_block for the plan's
# units) is possible here too, but the units talk across the die within one
# cycle, and that placement missed the clock by 1.9 ns against 0.17 ns.
set region_units {
    u_ingress.u_hash.*      west_block
    u_hash.*                west_block
    u_walker.walkword_*     east_block
    u_*                     free
}

# Nets wider than this (clocks, resets, enables) join no units
set region_fanout  32

# ----------------------------------------------------------------------------
# Pins by interface: edge, and span (the middle channel or the whole edge)
# ----------------------------------------------------------------------------
set pin_groups {
    apb   {top    channel {apb_* pclk presetn}}
    test  {bottom channel {clk rst_n scan_*}}
    tl    {left   edge    {tl_*}}
    sch   {right  edge    {sch_* walk_*}}
}

# Pins keep this far from the slices on either side of the channel. The
# APB's 83 pins need two vertical layers to fit in a 10 um channel; M7 is
# the top's own layer over the slices too.
set pin_channel_clearance 1.0
set pin_layers {hor M4 ver {M5 M7}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spine's own logic is spread thin and placed for routing, since the
# buses of every column share its tracks. At 0.4 the spine kept a few gcells
# over capacity, and the clock was missed by 168 ps against 58. At 0.30,
# with the sixteen keep-out rows, release 1.5's top left gcells in the
# middle of the spine over capacity, in the spine route check and in the
# layout's own global route after the clock tree.
set place_density  0.25

# Cells within this many um of a gcell edge that the global route leaves
# over its adjusted capacity get a site on either side, one more each round,
# and are placed again before the route is repeated (top_grt.tcl)
set hotspot_window  3.0
set hotspot_rounds  3

# Rounds of the placement's spine route (top_place_spread.tcl)
set place_spread_rounds 6

# Edges that may then take one track of the reserve, each keeping a free one.
# With the late read places of release 1.6 the hot-spot rounds left 3, 4 and
# 5 edges over, each by one track of 16 to 23, where the reserve holds 3 or 4.
set grt_reserve_edges 6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Mesh pitch of each layer, one strap of each rail per pitch. M8 and M9
# carry no signals, so their pitch costs no tracks. Each M8 strap joins
# every M7 strap it crosses: at 10 um a rail, the M7 strap on a slice's
# centre line dropped 4 mV between joints.
set mesh_pitch     5.0
set mesh_width     1.2
set mesh_offset    5.0

# M7 straps, which take signal tracks. The deck allows M7 no wider than
# 0.64 um and no width that is an even multiple of 32 nm.
set m7_pitch       20.0
set m7_width       0.544

# Each rail's strap on a slice column's centre line stands this far from it
set centre_strap_offset 0.5

# Bumps land on the M9 straps, each rail on a square grid of this pitch.
# Each feeds its strap at these offsets along it, within its pad.
set bump_pitch     40.0
set bump_pad       16.0
set bump_points    {-6.0 -3.0 0.0 3.0 6.0}

# M3 straps over the top's own area; pins keep this far from them
set m3_width       0.09
set m3_spacing     4.2
set m3_pitch       8.64
set pin_strap_clearance 0.3

# Least distance of the M3 straps from the west and east edges, and of the
# M6 straps from the north and south edges, where the pins come in. Each
# layer's offset is the first one, in steps of the given size, that keeps
# it. A strap at the east edge (offset 1.5 um) put its via stacks among
# the walk response pins on M4, and left 575 router markers there.
set strap_edge_clearance 2.0
set m3_offset_step 0.048

# Straps of VDD alone within this reach of the west edge, on M3 and on M7
# (centres, in um). The tl_ pins fill the west edge, and their 621 input
# buffers stand in the strip between the edge and slices 0 and 4. There
# the pattern's first VDD straps lie at 8.1 um (M3) and 15 um (M7), against
# 3.8 and 5 um for VSS. With the strip's buffers also driving the read
# address compare, the VDD rail fell 5.2 mV from x 18 um to the edge and
# the top's static drop reached 1.77% at x 0.3 um (run R6), while VSS, fed
# by its nearer straps, stayed at 0.97% there. The M3 strap keeps
# strap_edge_clearance and a step of m3_offset_step; the M7 strap carries
# no pin, since the west pins lie on M4.
set west_vdd_m3 2.480
set west_vdd_m7 2.000

# Cut pitch of the vias from M6 to M7, and of those from M7 up: the
# generated arrays stand closer than the deck's 45 nm between V6, V7 and
# V8 cuts
set m7_cut_pitch    0.078
set stack_cut_pitch 0.114

# ----------------------------------------------------------------------------
# Routing check
# ----------------------------------------------------------------------------
# The kit's global routing keeps a quarter of each layer's tracks back for
# the detailed router
set route_layers      M2-M7
set route_adjustment  0.25

# The layout's own global route keeps a fifth of M2 and 15% above it back
# for the detailed router and later ECOs
set grt_adjustment    {M2 0.20 M3-M7 0.15}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Tree wires are estimated at M5's resistance, where the trunks run, rather
# than at the kit's mean of 51 ohm/um. LVT buffers, as in the slice, took the
# slices' clock pins from 427 to 309 ps at SS.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     30
set clock_max_slew     45
set clock_max_wire     60

# Slices whose registers the tree starts early are trimmed by buffers; one
# BUFx4 adds about 40 ps at the slow corner, the slice's slower tree behind
# it included
set slice_trim_buffer  BUFx4_ASAP7_75t_L
set slice_trim_least   20
set slice_trim_step    40
set slice_trim_most    3

# Clock gates whose registers take input ports straight to D: the walk
# response word and the transaction FIFOs' entries. Their registers are
# clocked earlier than the mean by as much of this range (ps, slow corner) as
# the tree allows, each gate behind a chain of its own of up to
# port_gate_buffers buffers of about port_gate_delay each, inside the
# specification's port skew limit of 62.5 ps. With one buffer and leads of
# 25 to 50 ps, only three of the nine gates found a net, and the walk
# response word alone kept 895 of the 1,342 hold buffers. Leads of 48 to
# 94 ps, taken straight from the higher nets, saved 1,500 buffers at the
# ports but added 800 on the scan and internal paths out of these
# registers, and the larger ones lie beyond the port skew limit.
set port_gates {
    u_walker.u_response_gate.u_icg
    u_ingress.u_wr_fifo.g_entry*.u_gate.u_icg
    u_ingress.u_rd_fifo.g_entry*.u_gate.u_icg
}
set port_gate_lead     {35 55}
set port_gate_buffer   BUFx8_ASAP7_75t_L
set port_gate_delay    22
set port_gate_buffers  3
set port_gate_slack    30

# The top's chains are ordered again on the built trees. A link to a flop
# clocked later than the one before it costs this much wire (um) for each
# ps of the difference.
set scan_order_late_cost 5.0

# Hold is repaired at both corners, the fast one binding, with these margins
# over the Liberty checks, after the tree and on the routed top's extracted
# wires. The slices' own trees scale more from the slow to the fast corner
# than the top's wire-heavy one, so a tree balanced at the slow corner starts
# them early at the fast one, and every slice output needs hold padding.
# Flat timing reads the top's endpoints at most 1.99 ps worse than the top's
# own view on the slices of LVT trees (boundary comparison of
# toplevel-flat-timing, run K6; 0.70 ps in run M2), and the routed ECO times
# hold on an extraction of sign-off's kind (top_rcx.tcl), since the router's
# own reads hold up to 5 ps better than sign-off's at the ends under 6 ps:
# its margin is that boundary figure, rounded up.
#
# The slice's Liberty view reads input setup up to 1.1 ps better than the
# slice's netlist at rq_lookup_key[25], a loss inside the view writer that
# no setting reaches (slice view comparison on run K2), so setup is repaired
# with 2 ps in hand.
set setup_margin       2
set hold_margin        10
set route_hold_margin  2.0

# The ECO pads hold further. Flat timing takes the reference register of
# the port budgets from the mean arrival of both levels' registers, and on
# release 1.5's top (run R9) that register was clocked 6.3 ps earlier than
# the top's own, so flat timing read the input ports' hold ends 6.3 ps
# worse: walk_rsp_data[373] at -1.7 ps, where the ECO's view read +4.6 ps
# after padding to 2 ps. The ECO's margin is the boundary figure and that
# difference, rounded up.
set eco_hold_margin    8.5

# Surplus hold buffers leave the routed top where every end behind them keeps
# this much hold slack at both corners. The estimate leaves out the joined
# net's wire and the new load on its driver, which the ECO then makes good.
set recover_margin      3.0
set recover_slack_limit 500

# The routed top's ECO repairs setup below this slack on extracted wires.
# Sign-off counts the port budgets from a register nearer its own mean
# arrival, and read the last input path 5.5 ps worse than the flow did.
set eco_setup_margin   40

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
set filler_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
