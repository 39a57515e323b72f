==============================================
Top equivalence with the scan order in the RTL
==============================================

The whole sign-off of run T6 failed the top's equiv and rtl checks. Both
found 32 slice inputs driven other than the RTL drives them, all of them
scan_in pins, as its report gives.

.. code-block:: text

   equiv  macros     32 of 2992 macro inputs differ from the synthesised netlist:
                     u_slice_7/scan_in[0], u_slice_7/scan_in[1], ... and 27 more
   rtl    registers  499 of 15626 registers' next states are undecided, with
                     differences elsewhere
   rtl    macros     32 of 2992 macro inputs differ from the RTL

The RTL linked the slices' chains in index order, u_slice_0 to u_slice_7.
The layout's stitching took those links apart and joined the slices again
on a tour of the die, with top flops between them, so every slice's scan
input changed. The sign-off compares each slice input with scan_en low, and
scan_in of a slice is such an input, while the inserted-logic table can only
name the top's own ports.

1. Fix
======

The slice order was put into the top's RTL (commit 522ad47), in the order
of the tour that suits the floorplan: u_slice_1, u_slice_0, u_slice_4 to
u_slice_7, u_slice_3 and u_slice_2, from the scan pins at the middle of the
south edge. scan_out[3:0] is taken from u_slice_2. The stitching (commit
bbc6cdc) now traces each chain back from scan_out through the RTL's links,
fails on an open or foreign link, and places the chain's share of the top's
clk flops between u_slice_2 and scan_out. Chain 4 holds the pclk flops. The
slices' inputs then stay as the RTL drives them.

The top was rebuilt from synthesis to the finished layout at four threads
(build/dtc_top of the h1 build folder, commit bbc6cdc), on copies of the
kit and of the signed-off slice's hand-off.

2. Results
==========

The following table gives both checks before and after. T6 is its whole
sign-off. eq_2 is ``signoff run signoff/dtc_top.toml --only
lock,design,equiv,rtl`` on the layout of bbc6cdc, after the pending rows of
both checks were removed (commit 9289a1a).

=======================  ===============================  ===============================
Item                     T6                               bbc6cdc, eq_2
=======================  ===============================  ===============================
equiv                    FAIL, 405 s                      PASS, 63 s
equiv macros             32 of 2,992 differ               all equal
equiv registers          15,626 of 15,626 proved          15,626 of 15,626 proved
equiv points not proved  32                               0
rtl                      FAIL, 989 s                      PASS, 337 s
rtl macros               32 of 2,992 differ               all equal
rtl registers            499 undecided, an error beside   466 of 50,153 compare points
                         the differing macros             rest on 20,000 random cycles
rtl registers unpaired   5                                5
=======================  ===============================  ===============================

The run eq_1, on the same layout before the rows were removed, passed equiv
and failed rtl only because nothing failed under the pending row of the rtl
registers, which the check asked to be removed.

The five unpaired registers are waiting[0] of the five response chains. The
RTL never reads them, because no column below the first waits for it, so
synthesis removed them as unread. The synthesis script already keeps every
register that is read, constant and equal ones included, under its RTL name
for both levels, so nothing was added to it. The slice's synthesized netlist of this build
folder has the same sha256 as the signed-off one (7fcc22fe...).

3. Undecided points
===================

The following table gives the 466 points of the rtl check that rest on
random cycles, by unit.

=========================================  ======  ==========================================
Registers                                  Points  Their next state
=========================================  ======  ==========================================
u_ingress.u_hash.stage1_sum                164     XOR of about 64 of 128 line bits each
u_egress.g_read[*].order                   120     Read-buffer order, through the merge
u_egress.u_read_port.u_skid entries        90      The merge's pick
u_egress.u_read_port.out_data              45      The merge's pick
u_egress.buffer_count                      24      Grants of the merge
u_egress.rq_read_credit                    8       Grants of the merge
Other egress merge and read-done state     15      Grants of the merge
=========================================  ======  ==========================================

Every egress point depends on the merge, which compares the ages of the
eight buffer heads (a difference and a compare for each pair), and reads
each head through a place number that can point past the fifth place, an x
in the RTL. The hash sums are wide XOR networks, which synthesis shares
between the output bits. The walker's 33 points of T6 were decided here.

A top synthesis that gave each x one value when the RTL was read (build
folder exp_fixed, not committed, checked on its floorplan) left the same
466 points undecided, so the x reads are not what keeps them open.

The routed netlist of bbc6cdc was proved equal to the RTL by the project's
own proof (``make top-equiv``, commit 1d98f5c with the hook of 5ac1677), with
the slices compared at their pins, scan_en low and an x of the RTL free to
take any value. It passed in 18 s, so the function behind these 466 points is proved. Where the
netlist had to agree whatever the x holds, the proof gave no answer in 16
minutes (exit 2). Its bad case, u_slice_3's scan_in[0] tied low, failed at that pin
as it must. The register record of synthesis keeps all 15,626 registers
under their RTL names, so none was moved and none is listed as retimed.

4. Layout and scan
==================

The following table compares the layouts. Cells are the finished DEF's
standard cells without fillers, taps and decaps. Slacks are the flow's own
stage reports (setup in func at SS, hold at the worse corner), not sign-off.

============================  ================  ================
Figure                        T6                bbc6cdc
============================  ================  ================
Synthesis cells (registers)   40,484 (15,626)   40,563 (15,626)
Placed cells                  72,021            78,571
Hold buffers at global route  4,912             9,746
Placed setup and hold         +63.1, +9.4 ps    +70.7, +7.4 ps
Finished setup and hold       +12.2, +4.9 ps    +46.1, +6.8 ps
Sign-off setup and hold       +6.6, +6.3 ps     +44.2, +7.7 ps
============================  ================  ================

The sign-off figures are the slack check's worst setup (func, SS) and hold
(func, FF), from T6's whole sign-off and from run slack_1 (``--only
lock,design,slack,electrical``), where slack passed 42 of 42 items. The
global route's hold repair found 845 endpoints against 42 in T6 and put in
twice the buffers. Why it found so many more was not traced.

The electrical check of slack_1 failed on one item, which T6 passed:

.. code-block:: text

   port_buffers  1 ports meet logic with no buffer or pad between: sch_wr_ready

Global placement left a buffer on sch_wr_ready, so the port buffering of
the placement stage passed that port over (1,174 input buffers against
1,175 in T6), and the setup repair then removed the placement's buffer. The
port now drives an inverter and an AND gate. This was found after the run
and is not fixed.

``make top-scan-sim`` passed on the finished layout: chains of 21,731,
21,740, 21,739, 21,738 and 86 flops, each shifted through. Its bad case,
``check-top-scan-sim-bad``, failed on chain 0 as it must.

5. Other checks and what was not run
=====================================

The sign-off's bench and structure checks passed on the same build (run
bench_1): 16 of 16 bench items, with 1,000 read and write accepts per 1,000
cycles and a hit latency of at most 8 cycles, and 7 of 7 structure items.

The sign-off's coverage, mutants, gatesim, crossings, clocks, layout,
power, IR, DRC, LVS and levels checks were not run on this layout.
Of the stitching's own stops, only the open link was shown on a bad
database (``check-top-stitch-bad``, commit e163698); a slice passed twice or
missed and a cell other than a buffer between slices were not.
