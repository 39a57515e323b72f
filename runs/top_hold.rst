=====================
Top hold buffers
=====================

The routed top of run T6 carries 13,070 hold buffers among its 72,021 cells. This record sorts
them by the kind of path that they pad, finds why the port paths need them, and moves the
port registers' clock gates up the tree. Figures come from flow/top_hold_report.tcl, which runs
in a top stage's environment (TOP_ENV and TOP_PNR_RUN of the top's make files) with HOLD_STAGE,
HOLD_REPORT and, for extracted parasitics, HOLD_SPEF. It finds the repair's buffers by their
names (hold followed by a number, all BUFx2 and BUFx4), classes each by the worst hold path
through its input, and then removes them all and times the stage again with placement estimates
at both corners, against the tree stage's margin of 10 ps.

1 Classes
=========

Paths are classed by their ends, in this order: scan (ending on a scan pin SI, or at a scan port),
slice boundary (starting at a slice output rs_* or ending at a slice input rq_*), transaction and
walk ports (starting at tl_* or walk_*), other ports, and the top's internal paths. The following
table gives T6's buffers at the tree stage, after global route and at finish, and the need of its
finished layout with the buffers taken out. The last column counts the buffers behind which the
finished layout's extracted parasitics (its hand-off SPEF) leave 20 ps of hold slack or more.

=========== ======= ======= ======== ========= ======== ========= ==================
Class       Tree    Global  Finish   Ends      Worst    Mean      Buffers at 20 ps
            stage   route            under     ps       need ps   or more, extracted
                                     margin
=========== ======= ======= ======== ========= ======== ========= ==================
tl, walk    3,815   3,850   3,936    1,174     -83.7    53.7      3,821
Slice       84      1,354   1,362    50        -3.5     4.9       1,362
Internal    155     389     447      54        -10.7    2.7       446
Scan        3,151   6,526   7,299    2,207     -32.0    8.4       7,217
Other ports 12      22      26       3         -9.5     9.5       26
Total       7,217   12,141  13,070   3,488
=========== ======= ======= ======== ========= ======== ========= ==================

At the tree stage the ports take more than half of the buffers. Over the whole flow the scan
paths take the most, and more than half of those come at global route and after, on paths whose
placement-estimated need is small.

2 Cause of the port padding
===========================

The input ports' minimum delay is 0, counted from the registers' mean clock arrival. Its reference
is a register's clock pin that shares no tree with the capturing register, so the early derate
applies to the reference and the late one to the capture over the whole latency. Run H0 shows it
for one walk response bit before repair (placement estimates):

::

    walk_rsp_data[416] -> u_walker.response_data[416]   ss: reference 673.1 (early), capture 774.8 (late),
                                                            data 37 ps, slack -76.1
                                                        ff: reference 374.8, capture 428.9, slack -46.6

The following table gives T6's input ports that end under the margin before repair, by the first
clock gate above their registers, with the mean register arrival at 783.9 ps (SS, late).

============================= ================================= ==== ========== ============
Ports                         Clock gate                        Ends Mean slack Clock - mean
============================= ================================= ==== ========== ============
walk_rsp_data, _id            u_walker.u_response_gate          520  -54 to -57 -3.4 to -2.2
tl_rd_addr, _tag              u_ingress.u_rd_fifo.g_entry[0..3] 208  -44 to -54 -0.2 to 4.4
tl_wr_addr, _tag, tl_rd_valid u_ingress.u_wr_fifo.g_entry[0..3] 212  -20 to -57 -4.8 to 4.0
tl_wr_data and others         none                              234  -80 to 5   -7.9 to 6.1
============================= ================================= ==== ========== ============

The capturing registers sit at the mean, so the need is the derates on the whole latency (about
780 ps at SS and 430 ps at FF, hence 78 and 43 ps) with the 8 ps hold uncertainty, less the input
buffer. The
number of buffers follows the fast corner, where a BUFx2 adds about 12 ps. After repair the same
bit has +45.1 ps at FF and +116.8 ps at SS in H0.

The latency is set by the slices. Their clock pins are reached from 272 ps on, and their own
tree adds about 420 ps at SS, so the top's registers are built to about 770 ps. A trial build of
the tree without the slices' clock pins (not kept) gave the registers 542 to 616 ps. Hung from the
root afterwards, the slices' pins came at 199 to 359 ps with clock slews up to 283 ps, so that
way was not taken.

3 Fix: port registers' clock gates up the tree
==============================================

Nine clock gates hold 940 of the 1,174 port ends. Commit 4142a82 (flow/top_cts.tcl, after the
slice trims) hangs each of them on a buffer of its own (BUFx8) from the net higher up the tree
whose arrival, less the buffer's 30 ps, lies 25 to 50 ps before the gate's own. The registers
behind the gates are then clocked before the mean, well inside the specification's port skew
limit of 62.5 ps. Gates are taken one after another, each on the arrivals that the earlier moves
left. Five gates moved, by 22.5 to 30.1 ps. The rd FIFO's entry 3 and the wr FIFO's entries 0, 2
and 3 had no net in the range, one tree level giving too little lead and two too much.

The following table compares run H0 (commit 91e0669) and run H1 (commit 4142a82), both on the
slice hand-off of /var/cache/dtc-build at four threads. The tree stage is timed on placement
estimates and global route on its own estimates. Needs are summed over the ends under the margin.
The runs' logs, reports and hold reports are in build/runs/h0 and build/runs/h1.

===================================== ============== ==============
Figure                                H0             H1
===================================== ============== ==============
Tree stage: hold buffers              7,303          6,850
Tree stage: setup, hold ps            +1.0, +1.6     +4.3, -5.3
Port ends, summed need                985, 55.7 ns   953, 32.8 ns
Scan ends, summed need                2,771, 19.3 ns 2,831, 21.4 ns
Internal ends, summed need            33, 0.1 ns     51, 0.4 ns
Port buffers                          3,474          2,800
Scan buffers                          3,552          3,665
First global route: setup, hold ps    -26.5, -17.4   -18.5, -19.0
First global route: edges over        2              1
Global route: hold buffers            7,022          6,852
Global route: edges over after repair 1, stage stops 1, stage stops
Hold buffers to global route          14,325         13,702
===================================== ============== ==============

The -5.3 ps at H1's tree stage is at the hash's first stage (tl_wr_data into stage1_sum), where
the repair leaves hold rather than break setup, as in T6's -23.1 ps. In H1 the moved gates'
registers stand 22.5 to 25.3 ps before the mean at SS. The wr FIFO's entries 0 and 2 came 14.4 and
15.0 ps after it (-0.4 and 0.1 ps in H0).

4 Trials not taken
==================

Each was a separate session on H0's placement or a tree stage of H1's, and none is in the flow.

- The tree builder's pin latencies, built as skew, of -40 ps on the 1,068 registers behind the
  nine gates, with seven buffer sizes: the ports' need fell from 55.8 to 33.9 ns, but the latest
  register rose to 855 ps and the scan paths' need from 19.8 to 45.4 ns.
- The gates connected straight to nets two levels up, with leads of 48 to 94 ps: 1,500 fewer
  port buffers and 800 more on the scan and internal paths out of these registers, and leads
  beyond the port skew limit.
- The gates connected straight to nets one level up (leads of 35 to 46 ps): six gates shared one
  net, which slowed, and the wr FIFO's entry 2 came 35 ps late; 7,154 buffers at the tree stage.
- Two buffers in a row where one gave too little lead: eight gates moved, but the second buffer
  left leads of 6 to 16 ps, and the tree stage took 6,913 hold buffers and missed hold by 14.3 ps.
- Sink clusters of 64 within 60 um, and a tree without BUFx4: 15 and 16 levels, the latest
  register within 30 ps of the stock build.

5 Scan padding on global routes
===============================

T6's scan buffers doubled at global route. The tree's latest register was at 787.6 ps at the tree
stage, 836.6 ps at the first global route and 730.1 ps after detailed route on extracted wires
(the three stages' timing reports). The tree is estimated on M5 at the tree stage, while the
global route put 67% of the clock nets' guide length on M2 and M3 and 5% on M5. With extracted
parasitics, 7,217 of the 7,299 scan buffers have 20 ps of slack or more behind them. This points
at the global-route estimate of the clock nets, but whether the buffers added there can go was
not tried.

6 Hold repaired on extracted wires
==================================

Run T7 is the top of commit 80a9b91 plus the change of this section (THREADS=4): the chain order
in the RTL, the spine rows of record top_spine.rst, the grid of record top_grid.rst and the gate
moves of section 3. Before the change its global route padded 1,136 hold ends with 9,905 buffers
on the route's estimate, on top of the tree stage's 7,370, and the top placed 78,641 cells. The
global-route stage now repairs setup alone, and hold is repaired in the routed top's ECO stage on
extracted wires, where only 18 ends missed hold (worst -0.4 ps) before repair. The following
table gives the figures of the flow's own reports (finish at SS for setup, the worse corner for
hold). The logs give the buffers that each repair inserted, and the finished top's count is of
the cells that the hold repairs named.

===================================== ============== ============== ==============
Figure                                T6             T7, before     T7
===================================== ============== ============== ==============
Hold buffers, tree stage              7,217          7,370          7,370
Hold buffers, global route            4,924          9,906          0
Hold buffers, routed ECO              0              0              3,390
Hold buffers in the finished top      13,070         about 17,300   11,862
Top cells placed                      72,021         78,641         72,546
Routed setup, hold ps (flow)          +12.2, +4.9    +46.3, +5.5    +50.5, +5.0
===================================== ============== ============== ==============

The ECO re-routed 7,759 nets and left no marker. The hold margin of the ECO is the 5 ps that the
global route used, so the repair padded every end under 5 ps, not only the 18 that missed. The
tree stage's 7,370 buffers, most of them on the transaction and walk ports (section 2), are the
largest class left; their cause is the latency that the slices set (section 2) and stays open.

7 Not run and open
==================

- Global route stops in H0 and in H1 on one gcell edge one track over, at x 180.1, y 179.6 um,
  among clock nets of two gated trees and a leaf. Detailed route, finish and the quick sign-off
  timing were therefore not run for either, and no figure here is signed off.
- H0 does not repeat T6. The slice hand-off used now differs from T6's copy in its parasitics and
  Liberty views (LEF, netlist and constraints are equal), and in H0 all eight slices came 25 to
  55 ps early and were trimmed.
- The port skew of H1 is read from placement estimates only. Sign-off's clocks check was not run.
- Four of the nine gates did not move. A lead between tree levels needs a delay that no single
  buffer gives.
- The scan paths (the largest class at finish) and the clock nets' layers at global route are
  not changed here.

8 Chains ordered after the tree
===============================

The stitch links the top's own flops by location after global placement, before the clock tree
exists. Once the tree is built, 12,113 of the 15,613 links between two top flops join flops on
different leaves, and in 8,170 of them the two leaves' clock paths part three or more levels above
the leaf. The skew and the early and late derates on the unshared part then take the shift
path's hold slack. The worst shift end before repair, timed on a copy of run C0's tree stage,
shows both:

::

    u_egress.g_read[3].order[0][0] QN -> u_egress.g_read[3].g_place[4].place_value[3] SI   (ss)
        launch clock 772.8 ps (early), capture clock 899.4 ps (late, through a clock gate)
        clock reconvergence pessimism -55.9 ps, library hold 8.8 ps, slack -32.5 ps

Commit c9d4892 orders the top's flops again in the tree stage, after the port-gate moves and
before repair (``flow/top_scan_order.tcl``; Layout flow, section 7.3). Each clock's tree is walked
depth first, so that a leaf's flops stand together and a chain leaves each subtree once. At
each net the nearest flop or subtree comes next, and a step to a flop clocked later than the
one before costs 5 um of wire a ps. The clock's chains are cut from that order at their
stitched lengths (3,883, 3,884, 3,883, 3,882 and 86), with the synchronizer pairs kept together.
Ports, slice links and clocks stay as stitched.

Run C0 is the top of commit cff1064 and run C1 that of commit c9d4892, both at four threads on
the same slice hand-off, through the ECO and finish stages. C1 rebuilt C0's floorplan, stitched
and placed top byte for byte, and its tree, slice trims and gate moves are the same (equal
latency, balance and clock slew reports). The following table is C1's order report, which
measures both orders on the same tree with placement estimates.

=================================== ========= =========
Shift links of the top's flops      Stitched  Ordered
=================================== ========= =========
Links to another leaf               12,113    1,563
Of those, to a later-clocked leaf   6,068     768
Links 3 or more levels apart        8,170     143
Wire, ports to ports (um)           66,175    52,072
SI ends under the 10 ps margin      2,212     5
Their summed need (ps)              18,062    19
=================================== ========= =========

The hold buffers by class come from ``flow/top_hold_report.tcl`` (``make toplevel-hold-report``
for C1) with HOLD_STAGE set to top_cts and top_finish, on placement estimates at both stages.
The following table gives them for both runs.

=========== ======== ======== ======== ========
Class       C0 tree  C1 tree  C0       C1
            stage    stage    finish   finish
=========== ======== ======== ======== ========
tl, walk    4,794    4,639    4,908    4,742
Slice       96       152      1,057    577
Internal    17       94       142      242
Scan        3,072    8        8,842    86
Other ports 6        5        25       23
Total       7,985    4,898    14,974   5,670
=========== ======== ======== ======== ========

With the extracted parasitics of the hand-off SPEF the finished classes are the same but for
C0's scan and internal classes (8,839 and 145). The following table gives the rest of the flow's
own figures, from the stage logs and reports (setup at SS, hold the worse corner).

========================================= ================== ==================
Figure                                    C0                 C1
========================================= ================== ==================
Hold buffers inserted, tree stage         98 + 7,985         66 + 4,898
Hold buffers inserted, global route       1,122              454
Hold buffers inserted, routed ECO         5,872              324
Nets rerouted by the ECO                  12,768             893
Top cells at finish                       75,421             65,436
Tree stage setup WNS, TNS; hold (ps)      -27.6, -79.2; +1.8 -31.3, -89.6; +2.0
Routed, before the ECO: setup, hold (ps)  +26.0, +3.9        +23.7, +8.4
Finish: setup, hold (ps)                  +32.6, +11.3       +28.4, +11.8
Flat timing, func: SS setup, FF hold (ps) +25.7, +11.3       +34.4, +9.4
========================================= ================== ==================

The shift paths now take 86 of the finished top's 5,670 hold buffers, against 8,842 of 14,974.
The tree stage's remaining buffers are the ports' (section 2). The slice and internal classes
grew at the tree stage, and the slice ends under the margin rose from 42 (124 ps of need) to
59 (201 ps); their cause was not looked into. Most of the drop at finish comes after the tree.
In C0 the global route and the ECO added 5,770 scan buffers to the tree stage's, and in C1 78.

The flat FF hold of C1 (+9.4 ps) is a shift path inside u_slice_0
(``u_mshr.gen_entry[6].victim_ptr[9]`` to ``gen_entry[4].old_ptr[25]``). Timed again on the
current slice hand-off, C0's netlist and SPEF give the same path the same +9.4 ps, so the
+11.3 ps of C0's own flat run was not reproduced and the path is not of this change.

The direction weight matters little here. Trials of the order alone on a copy of C0's tree
stage gave 11, 5 and 5 shift ends under the margin (55, 19 and 17 ps of need) at 0, 5 and
20 um a ps, and 48.6, 50.5 and 56.7 mm of wire between flops.

Checks run on C1: ``top-scan-sim`` (every chain shifted through: 21,731, 21,740, 21,739,
21,738 and 86 flops), ``check-top-scan-sim-bad``, ``top-check`` and ``top-check-finished``
(scan flops, 32 slice chains threaded, no flop outside a chain, lengths as stitched),
``check-top-stitch-bad``, ``check-top-scan-order-bad`` (the tree stage stops on a pclk flop
moved onto clk), ``design-instances``, ``top-equiv`` (equal with scan_en held low) and
``toplevel-flat-timing`` (both modes pass) on the hand-off of ``make toplevel-handoff``.

Not run: make signoff and any sign-off run of the top, so no figure here is signed off; the
other own checks of the routed top (reset from X, the workload, supply pins, the spine route);
the port skew and sign-off's clocks check; pictures.

The chains' ends now fall where the tree order is cut. Chains 1 to 3 start about 135 to 260 um
from u_slice_2's scan outputs, and chains 0 and 3 end about 450 and 435 um from the scan pins.
The tree stage's repair_design found 10 slew violations and 62 long wires (against none and 53
in C0) and put 24 buffers on 19 nets (2 in C0), and these links were not looked at path by path.
The own scan check does not hold a chain to one clock, and only the tree stage's ordering does.
