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

8 Baseline of release 1.1
=========================

Run C1 is the census of the release 1.1 layout (run R2, layout T8), made by ``make hold-census``
at commit dadff3c with TOP_THREADS=4. It reads a copy of the release build of commit cff1064 and
builds nothing. The census reads each stage's database for the names of the hold buffers, the
stage logs for the count that each hold repair inserted, and the finished top with its hand-off
SPEF at SS and FF for path classes and clock arrivals. Its report opens with this line::

    hold buffers, finished top: 14974

The copy's 28 stage stamps match the files of cff1064, and no source, script, constraint or
configuration differs between R2's commit 0271755 and cff1064, so every stage had R2's inputs.
The R2 records hold no sha256 of a stage's output, so the layout was not compared with R2's byte
for byte. Its own figures agree with the T8 record of the top's layout runs: the ECO inserted
5,872 hold buffers and left the flow's setup at +32.6 ps and hold at +11.3 ps, and its route
gave 1,116,887 um of wire, which rounds to R2's sign-off figure of 1.11689e+06 um. The top's hand-off
manifest names cff1064 "with uncommitted changes". Every stamp matches the commit, so that
change lay outside the layout's inputs, and which file it was is not recorded.

8.1 Hold buffers by repair
--------------------------

A buffer belongs to the first stage whose database holds its name. The following table gives
each stage's hold buffers, those new in it, the count that its hold repairs logged, and how many
of the new ones the finished top keeps.

=============  ========  =======  ========  ==============
Stage          In stage  New      Logged    Kept at finish
=============  ========  =======  ========  ==============
Tree           7,985     7,985    8,083     7,980
Global route   9,102     1,122    1,122     1,122
Detail route   9,102     0        0         0
Routed ECO     14,974    5,872    5,872     5,872
Finish         14,974    0        0         0
=============  ========  =======  ========  ==============

At the tree stage the setup repair's own hold pass logged 98 buffers and the whole repair was
then taken back, which leaves 7,985. Five of them are gone after global route. The
global-route stage asks for setup repair alone, yet that repair ran four hold passes of its own
(117, 3, 46 and 956 buffers) and all 1,122 buffers stay. The flow notes (section 7.3) still give
a hold repair on global routes with a 5 ps margin, and section 6 of this record gives T7 no hold
buffers there.

Nothing else came from hold repair. Every cell that the ECO added is a hold buffer, and at each
stage the new names are no more than the logged count. The finished top's buffers are 11,954
BUFx2 and 3,001 BUFx4 of the R flavour, with 19 others resized later (two BUFx3 of the R
flavour, and four BUFx2, twelve BUFx3 and one BUFx6f of the L flavour).

8.2 Hold buffers by class
-------------------------

Each buffer is classed by the worst hold path through its input on the finished top's
extracted wires, with the classes of section 1. The following table gives the classes by stage.

=============  =======  ============  =========  =======
Class          Tree     Global route  ECO        Total
=============  =======  ============  =========  =======
tl, walk       4,789    16            103        4,908
Slice          96       961           0          1,057
Internal       19       23            103        145
Scan           3,070    120           5,649      8,839
Other ports    6        2             17         25
Total          7,980    1,122         5,872      14,974
=============  =======  ============  =========  =======

No buffer was left without a hold path. The hold report of section 1, run on the finished top
with the same SPEF, gives the same class totals.

8.3 What the routed ECO padded
------------------------------

The routed top before the ECO (top_drt) is timed on its own extracted wires as the ECO timed it.
Its worst hold is +3.9 ps and 79 ends lie under the route hold margin of 10 ps, as the ECO's log
gives. The following table bins the ECO's buffers by the least slack, before the ECO, among the
ends of the hold paths through each buffer.

======================  ===========
Slack before the ECO    ECO buffers
======================  ===========
Below 0                 0
0 to 10 ps              91
10 to 20 ps             5,322
20 to 30 ps             459
30 ps or more           0
Total                   5,872
======================  ===========

The margin asked for 91 buffers, and they cover all 79 ends. The other 5,781 buffers pad ends
that already met the margin before the ECO, 5,649 of them on scan paths. For example hold42000
pads the SI pin of ``u_egress.g_read[0].g_place[3].place_value[41]``, which had +13.4 ps on the
routed top and has +26.1 ps at finish (FF, with 44.0 ps of clock reconvergence credit). Why the
repair pads ends above its margin was not found. The repair's own timing after the incremental
global route was not read.

8.4 Clock latency of the top
----------------------------

Arrivals are propagated on the extracted wires at each corner alone, derates included, late for
the latest arrival and early for the earliest. The following table gives the top's registers and
the slices' clock pins (minimum, mean and maximum in ps).

=====================  ======  ======  =====================  =====================
Pins                   Corner  Count   Late                   Early
=====================  ======  ======  =====================  =====================
Registers on clk       SS      15,538  765.0, 821.4, 837.6    670.4, 717.9, 731.8
Slices' clk pins       SS      8       402.8, 411.5, 431.4    356.0, 363.4, 381.0
Registers on pclk      SS      88      221.5, 222.4, 223.6    192.2, 193.0, 194.4
Registers on clk       FF      15,538  406.5, 437.1, 448.7    356.7, 382.9, 393.4
Slices' clk pins       FF      8       218.5, 223.8, 235.0    192.8, 197.3, 207.3
Registers on pclk      FF      88      121.1, 122.0, 123.2    105.4, 106.0, 107.2
=====================  ======  ======  =====================  =====================

u_slice_4 is the latest slice at both corners (431.4 ps at SS), and u_slice_3 the earliest.

8.5 Clock trees
---------------

Levels count the buffers and clock gates from the clock port. The following table gives the
top's clk tree by level and cell, every buffer of the R flavour.

=====  =====  =====  =======  =======  =====  =====
Level  BUFx4  BUFx8  BUFx12f  BUFx16f  Gates  Total
=====  =====  =====  =======  =======  =====  =====
1      0      0      0        1        0      1
2      0      1      0        0        0      1
3      0      1      0        0        0      1
4      0      1      1        0        0      2
5      0      0      2        0        0      2
6      4      1      3        0        0      8
7      8      1      1        0        0      10
8      1      1      2        0        0      4
9      3      1      1        0        0      5
10     3      3      1        0        0      7
11     1      2      5        0        0      8
12     0      23     4        0        0      27
13     6      20     59       0        30     115
14     46     31     92       3        110    282
15     624    205    176      5        63     1,073
16     228    140    41       0        144    553
Total  924    431    388      9        347    2,099
=====  =====  =====  =======  =======  =====  =====

The top's registers lie 14 to 16 levels down (mean 15.3) and the slices' clk pins 7 levels down.
The pclk tree has 12 buffers on 4 levels above its 88 registers. The following table gives the
slice's own tree from its clk pin in the same way.

=====  =====  =====  =======  =======  =====  =====
Level  BUFx4  BUFx8  BUFx12f  BUFx16f  Gates  Total
=====  =====  =====  =======  =======  =====  =====
1      0      0      0        1        0      1
2      0      1      0        0        0      1
3      0      0      5        0        0      5
4      2      1      26       0        0      29
5      0      2      20       0        29     51
6      1      10     44       23       26     104
7      50     41     84       15       69     259
8      319    255    169      16       13     772
9      55     22     125      0        0      202
Total  427    332    473      55       137    1,424
=====  =====  =====  =======  =======  =====  =====

The slice's 8,927 flops lie 7 to 9 levels down (mean 8.1) and its twelve macros 8 levels down.

8.6 Slice insertion delay
-------------------------

The slice's insertion delay is the arrival at its sinks from its clk pin, timed alone on its
hand-off SPEF. The following table gives it in ps (minimum, mean and maximum).

=======  ======  =====  =====================  =====================
Sinks    Corner  Count  Late                   Early
=======  ======  =====  =====================  =====================
Flops    SS      8,927  383.6, 402.6, 415.9    322.3, 342.8, 357.3
Macros   SS      12     431.2, 443.0, 452.0    371.4, 383.4, 391.2
Flops    FF      8,927  213.5, 221.8, 233.5    181.9, 190.6, 201.6
Macros   FF      12     233.9, 238.9, 245.6    204.6, 208.0, 213.6
=======  ======  =====  =====================  =====================

The slices' clk pins at 411.5 ps and their own mean of 402.6 ps put the slices' flops at about
814 ps at SS, beside the top's registers at 821.4 ps.

8.7 Power
---------

The sign-off's power check takes its activity from its own run of the workload on the final
netlist, which stays in the sign-off's output folder. The release build holds no such file, and
the workload targets of the own checks write a different window that gives the top's cells alone
(run record of the sustained workload at the top, section 3). The 391.6 mW can therefore not be
reproduced without a sign-off run, and none was made. The following table gives R2's sign-off
figures at TT and the top's own share by difference.

=============================================  ==========
Part                                           Power
=============================================  ==========
Whole design (R2, top's sign-off)              391.57 mW
One slice (R2, slice's sign-off)               46.77 mW
Eight slices                                   374.15 mW
Top's own cells, by difference                 17.42 mW
=============================================  ==========

8.8 Not run and open
--------------------

- The census ran no sign-off. The power figures are R2's, not measured here.
- The layout was not compared with R2's byte for byte (8 above).
- The cause of the ECO's 5,781 buffers on ends above the margin (8.3) and of the global route's
  hold passes (8.1) is open. Either is a candidate for the next release's count.
- Latencies are given at SS and FF only, with the 5% derates in them. TT was not timed.
- The slice's annotation report counts 23 drivers without parasitics on its hand-off SPEF.
  They were not examined.
- ``make check-hold-census-bad`` failed both bad cases as it must (a missing top_cts.odb, and a
  fragment without its end line). It is listed among the bad cases of own-checks-bad, which was
  not run whole.

9 Chains ordered after the tree
===============================

The stitch links the top's own flops by location after global placement, before the clock tree
exists. Once the tree is built, 12,113 of the 15,613 links between two top flops join flops on
different leaves, and in 8,170 of them the two leaves' clock paths part three or more levels above
the leaf. The skew and the early and late derates on the unshared part then take the shift
path's hold slack. The worst shift end before repair, timed on a copy of run S0's tree stage,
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

Run S0 is the top of commit cff1064 and run S1 that of commit c9d4892, both at four threads on
the same slice hand-off, through the ECO and finish stages. S1 rebuilt S0's floorplan, stitched
and placed top byte for byte, and its tree, slice trims and gate moves are the same (equal
latency, balance and clock slew reports). The following table is S1's order report, which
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
for S1) with HOLD_STAGE set to top_cts and top_finish, on placement estimates at both stages.
The following table gives them for both runs.

=========== ======== ======== ======== ========
Class       S0 tree  S1 tree  S0       S1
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
S0's scan and internal classes (8,839 and 145). The following table gives the rest of the flow's
own figures, from the stage logs and reports (setup at SS, hold the worse corner).

========================================= ================== ==================
Figure                                    S0                 S1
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
In S0 the global route and the ECO added 5,770 scan buffers to the tree stage's, and in S1 78.

The flat FF hold of S1 (+9.4 ps) is a shift path inside u_slice_0
(``u_mshr.gen_entry[6].victim_ptr[9]`` to ``gen_entry[4].old_ptr[25]``). Timed again on the
current slice hand-off, S0's netlist and SPEF give the same path the same +9.4 ps, so the
+11.3 ps of S0's own flat run was not reproduced and the path is not of this change.

The direction weight matters little here. Trials of the order alone on a copy of S0's tree
stage gave 11, 5 and 5 shift ends under the margin (55, 19 and 17 ps of need) at 0, 5 and
20 um a ps, and 48.6, 50.5 and 56.7 mm of wire between flops.

Checks run on S1: ``top-scan-sim`` (every chain shifted through: 21,731, 21,740, 21,739,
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
in S0) and put 24 buffers on 19 nets (2 in S0), and these links were not looked at path by path.
The own scan check does not hold a chain to one clock, and only the tree stage's ordering does.

10 Surplus buffers out, one view of the boundary, and the routed margin
=======================================================================

Run M1 is the top of commit 917e387: the chains of section 9, the slice abstract with its
supply pins cut free (``runs/top_abstract.rst``, section 5), and three changes of this section,
built at four threads.

- Flat timing read ``constraints/`` and took the mean clock arrival over the slices' registers
  too, so the port budgets' reference register lay inside a slice (8 ps at sch_rc_ready in
  run T8). It now reads the hand-off's constraints as resolved on the routed top, and a second
  session times the same netlist with the slices by their Liberty views. On the release 1.1
  layout the two then differ by at most 0.62 ps at the top's endpoints, and on M1 by 0.70 ps
  (``boundary.txt`` of ``make toplevel-flat-timing``).
- The ECO extracted the routed top after it had read the constraints, so its reference register
  was chosen without wires. It now extracts first. Of the 5,872 buffers that the 10 ps margin
  had placed in release 1.1, the census of section 8 finds 91 on ends under the margin before
  the ECO. M1 repaired hold below 0.5 ps.
- A recovery stage, ``flow/top_recover.tcl``, removes each hold buffer that every end in its
  fan-out can spare with 3 ps left at both corners, charged against each end's worst slack. A
  walk response bit of release 1.1 had 52 ps at FF behind eight buffers.

The following table gives the hold buffers of the finished top from ``make hold-census``.

====================================== ============== ============== ==============
Figure                                 R2 (rebuilt)   S1             M1
====================================== ============== ============== ==============
Hold buffers, tree stage               7,985          4,898          4,143
Added at global route                  1,122          454            523
Removed by recovery                    none           none           2,261
Added by the routed ECO                5,872          324            0
Hold buffers, finished top             14,974         5,670          2,383
Of those tl, walk / scan               4,908 / 8,839  4,742 / 86     2,196 / 4
Top cells at finish (DEF, no fill)     75,429         65,436         63,478
Finish setup, hold (ps)                +32.6, +11.3   +28.4, +11.8   +37.7, +2.9
Flat timing SS setup, FF hold (ps)     +25.7, +11.3   +34.4, +9.4    +41.2, +2.9
====================================== ============== ============== ==============

R2's flat figures here come from the resolved constraints. With the old ones its record gave
+35.6 and +9.4 ps.

Sign-off's timing (``--only slack,clocks,electrical``) on M1 passed clocks and electrical and
failed hold at FF by 1.1 ps on one internal path,
``u_walker.u_request.u_skid.g_entry[4].entry_value[61]`` to ``u_walker.u_request.out_data[61]``,
which the flow read at +2.9 ps. The flow's timing script, given sign-off's SPEF in place of the
hand-off's, read -1.05 ps there, so the gap lies in the extraction. Sign-off gives the cut
layers the kit's via resistances. Run M2 set them on the flow's database too and gave the same
slacks as M1 to the last digit, so the router's extraction does not read them, and the step was
taken out again. Against sign-off's SPEF of M1, the router's extraction reads hold at FF up to
11 ps better at 21,348 ends under 50 ps (0.65 ps in the median, 5.7 ps at the 99th centile), and
up to 4.8 ps better at the ends under 10 ps.

The routed margin is therefore 6 ps, not the boundary figure. Run M3 set it, and the ECO put
3,735 buffers on 48 ends, since the repair also pads ends that already meet the margin. Run M4
repairs the ends that miss alone (commit 7f0cdc0). The following table compares the three.

=================================== ============== ============== ==============
Figure                              M1             M3             M4
=================================== ============== ============== ==============
Routed hold margin (ps)             0.5            6              6, missed ends
Hold buffers before the ECO         2,383          2,383          2,383
Added by the ECO                    0              3,735          61
Hold buffers, finished top          2,383          6,118          2,444
Finish setup, hold (ps)             +37.7, +2.9    +34.9, +8.0    +37.7, +6.3
Flat timing SS setup, FF hold (ps)  +41.2, +2.9    +39.8, +11.2   +41.2, +6.3
Boundary figure (ps)                0.70           0.71           0.70
=================================== ============== ============== ==============

11 The router's extraction against sign-off's
=============================================

Run X1 compares, on M4's finished top, the router's extraction with sign-off's SPEF of the same
layout from its ``--only slack`` run (``make toplevel-extraction-compare``, scripts
``flow/extraction_compare.tcl`` and ``flow/extraction_compare.py``; output in
``runs/top_extraction_m4.txt``). The script takes the 400 endpoints that sign-off's timing table
puts nearest to failing hold in the func mode, at their worst corner, and reads the router's
worst hold slack at each on its own extraction, as the ECO reads it.

======================================================= ==================== ====================
Figure (25,368 nets above 2 fF in both)                 Router               Sign-off
======================================================= ==================== ====================
Capacitance, total                                      173.7 pF             163.4 pF
Of it grounded / coupling                               99.0 / 74.8 pF       73.5 / 89.9 pF
======================================================= ==================== ====================

At the 400 endpoints, the router reads hold 0.59 ps better than sign-off in the median, from
3.52 ps worse to 5.53 ps better. At the 13 endpoints that sign-off puts under 6 ps, it reads
hold 1.64 to 5.02 ps better.

The router reads 6% more capacitance than sign-off, and a quarter of sign-off's coupling as
grounded. At the ends that sign-off puts under 6 ps it reads hold 1.6 to 5.0 ps better, which is
what the routed margin of 6 ps covers. The router's extraction was run again on the same
database with its surrounding context cut to one, two and three metal layers, with a coupling
reach of three tracks, with a lower threshold for keeping couplings, and with resistance from
the technology LEF. The shallowest context brought the total to 157.7 pF against sign-off's
161.9 pF (per net median 1.008), but the gap at those 13 ends grew to as much as 8.2 ps, and the
other settings left it within 0.5 ps of the default. The gap is therefore not the total
capacitance alone, and its cause in the extraction was not found. Section 10 showed that the
flow's timing, given sign-off's SPEF, reads the failing path of M1 as sign-off does, so timing
the ECO's hold repair on sign-off's kind of extraction, from the routed DEF, is the step that
lets the margin come down to the boundary figure (section 12).

12 The ECO on sign-off's kind of extraction
===========================================

Run E1 (branch eco-rcx, built from M4's slice and top stages at four threads) adds
``flow/top_rcx.tcl``: OpenROAD reads the recovered top's DEF, gives the cut layers the kit's via
resistances and extracts it with the kit's rules, and the ECO reads that SPEF in place of the
router's extraction. New and moved nets are timed on placement estimates. The routed margin is
the boundary figure, 0.7 ps. On that SPEF the recovered top read -1.1 ps of hold before the ECO,
where the router's extraction had read +2.9 ps.

==================================== =============== ===============
Figure                               M4              E1
==================================== =============== ===============
Routed hold margin (ps)              6               0.7
Hold timed on                        router's        OpenROAD's
Added by the routed ECO              61              14
Hold buffers, finished top           2,444           2,397
Finish setup, hold (ps, router)      +37.7, +6.3     +29.8, +4.1
Flat timing SS setup, FF hold (ps)   +41.2, +6.3     +29.8, +4.3
Boundary figure (ps)                 0.70            0.70
Sign-off slack check, items          42 of 42        42 of 42
Sign-off setup, hold (ps)            +42.3, +3.6     +44.6, +1.5
==================================== =============== ===============

The census is ``make hold-census`` and the flat figures ``make toplevel-flat-timing`` on E1's
build; sign-off's slack run is ``build/signoff/e1_slack``. E1 had no whole sign-off, so its
clocks, electrical, drc and power checks were not run.
