==========================================
Clock trees of release 1.4
==========================================

Release 1.3 (run R4) clocked the slice's flops 365 to 396 ps after its clk pin at SS, through
7 to 9 levels of RVT buffers, and the top's registers at a mean of 836.7 ps, since the top
balances its registers against the slices' flops. Runs K1 to K7 rebuilt both trees on the same
RTL, outlines and limits. The before column of every table is run B0, the census of R4's build
(Clock-tree baseline record). Insertion delays are at SS without derates, read from the routed
and extracted slice as the census reads them, late.

1 The slice's tree at placement
===============================

The tree was first built again and again from R4's placed slice, each variant timed on
placement estimates (late, derates included, so about 5% above the insertion delay). The
following table gives the variants that decided something.

=============================================  ===========  ===========  ==========  ===========
Tree (slew aim 45 ps, skew limit 30 ps)        Flops, mean  Flops, max   Macros,     Tree cells,
                                               (ps)         (ps)         max (ps)    area (um2)
=============================================  ===========  ===========  ==========  ===========
RVT buffers (R4's settings)                    416.0        423.4        459.3       1,287, 243
LVT buffers                                    263.8        277.0        287.7       856, 146
LVT, BUFx8 for each macro                      263.9        277.7        269.2       856, 147
LVT, slew aim 35, 40, 50, 60 or 70 ps          .            279 to 324   .           .
LVT, skew limit 20 ps                          330.7        338.0        358.6       1,303, 208
LVT, sink clusters of 16                       264.2        274.6        282.8       852, 153
LVT, buffer distance 30, 60 or 100 um          .            441, 307,    .           .
                                                            275
LVT, BUFx16f among the tree buffers            260.2        272.9        298.0       776, 151
LVT, BUFx24 root                               285.4        299.6        291.9       780, 147
LVT, clock gates cloned                        298.5        307.9        325.5       594, 127
LVT, clock gates at their registers' centre    252.9        266.4        266.0       846, 145
=============================================  ===========  ===========  ==========  ===========

Tree cells count the buffers of the tree and the buffers of the macros.

LVT buffers cut the tree by a third. The latest flops of the LVT tree sat behind clock gates:
``u_held.gen_slot[0].u_gate.u_icg`` stood 69 um from its registers, and the builder ran a
branch of three levels from the gate out to them. Global placement leaves a gate where its
enable logic pulls it, a median of 32 um from the registers that it clocks. The flow now moves
each gate to the centre of its registers before the tree is built. No slew aim, skew limit,
buffer distance or cluster size gave a shorter tree.

2 The routed slice
==================

K1 is the slice with LVT buffers and a BUFx8 for each macro, K2 adds the clock gates at their
registers. Power is the sign-off command's power check alone on each slice (``signoff run
signoff/dtc_slice.toml --only power``), with the workload's activity at TT.

=======================================  ===============  ===============  ===============
Figure                                   R4 (B0)          K1               K2
=======================================  ===============  ===============  ===============
Insertion to flops at SS (ps)            365.3 to 396.1   226.1 to 264.6   212.8 to 252.5
Insertion to macro clock pins (ps)       410.6 to 430.5   238.6 to 249.7   223.4 to 248.2
Insertion at FF, flops and macros (ps)   203.4 to 233.9   136.9 to 164.1   121.7 to 152.5
Tree levels above the flops              7 to 9, 8.1      6 to 8, 6.8      5 to 7, 5.8
Clock buffers and gates                  1,287 and 137    856 and 137      846 and 137
Hold buffers at the tree's repair        2,718            1,266            1,467
Setup, hold at finish (router, ps)       .                .                +38.6, +8.9
Power at TT (mW)                         46.769           46.379           46.411
Of which clock network (mW)              2.086            1.690            1.719
=======================================  ===============  ===============  ===============

K2's slice passed the sign-off command's slack, clocks and electrical checks (setup +51.0 ps,
hold +8.0 ps). Its sign-off power splits by cell class as the following table gives (power
report per instance). The tree's buffers carry the whole change. The hold buffers sit on data
paths that rarely switch and cost little, whatever their count.

====================  ==============  ==============  ==============  ==============
Class                 R4 cells        R4 (mW)         K2 cells        K2 (mW)
====================  ==============  ==============  ==============  ==============
Clock buffers         1,287           2.016           846             1.655
Clock gates           137             0.071           137             0.063
Flops                 8,927           2.255           8,927           2.265
Hold buffers          3,757           0.047           2,829           0.049
Logic and repair      30,028          0.579           30,054          0.576
Macros                12              27.403          12              27.403
====================  ==============  ==============  ==============  ==============

The tree of branch slice-tree (runs S8, S9a and S9c), which added 0.61 mW to each slice, was
not kept on this machine: the branch never landed, and its databases and scripts are gone. Its
power was therefore not taken apart. The table shows where a slice tree's power goes, so a
tree that adds buffers or drive to reach the same insertion delay costs in the first row.

3 The top's tree on the new slice
=================================

Every top run below uses the K2 slice and LVT buffers in the top's tree. The runs differ in how
the clock gates of the port registers (the walk response word and the transaction FIFOs'
entries) are fed. Hold buffers are those of the finished top by ``make hold-census``.

==================================================  =========  =========  ==============
Port-register gates                                 Gates      Hold       Top registers,
                                                    moved      buffers    mean at SS (ps)
==================================================  =========  =========  ==============
R4: one RVT buffer, lead 25 to 50 ps by estimate    2 of 9     2,397      836.7
K3: one LVT buffer, lead 25 to 50 ps by estimate    3 of 9     1,342      539.9
K4: chains of 1 to 3, lead 30 to 55 ps by estimate  9 of 9     1,372      544.0
K6: chains of 1 to 3, lead 35 to 55 ps as timed     9 of 9     944        546.0
K7: K6 with the margins of section 4                9 of 9     938        543.2
==================================================  =========  =========  ==============

In K3 the walk response word kept 895 of the 1,342 hold buffers, since its gate was clocked
only 29.5 ps early. In K4 the estimated leads of 30 to 55 ps came out at 4 to 24 ps once the
chains stood, because the buffers' delay follows the load and wire of the net that feeds them.
From K5 on, each gate tries the feeds whose estimate lies near the range, places and times each
chain, and keeps the first whose timed lead lies inside it. K5, with estimates allowed only
15 ps beyond the range, found no feed for the walk response gate and three FIFO entries and was
stopped after the tree stage. K6 allows 30 ps: every gate moved, the walk response word by
45.6 ps, and the leads came out at 28.5 to 50.8 ps with all gates placed. The following lines
are K6's.

::

    cts: u_walker.u_response_gate.u_icg clocked 45.6 ps earlier by 2 buffers (estimate 75.7)
    cts: 9 of the port registers' clock gates moved up the tree
    cts: hold ends under the margin by start: port 929 register 51 slice 21

K6's top passed the sign-off command's slack, clocks (port skew included) and electrical
checks: setup +46.8 ps, hold +1.9 ps. Its own power at TT read 17.32 mW in the power check
alone, against 17.43 mW for R4's top less its slices. The slices' clock pins come at 300 to
313 ps at SS (412 to 447 ps in R4), through 6 levels.

4 Margins of K7
===============

On the LVT slice, flat timing reads the top's endpoints up to 1.99 ps worse for hold than the
top's own view (boundary comparison of ``make toplevel-flat-timing`` on K6; 0.70 ps in run
M2). The routed ECO's hold margin, which is that figure, became 2.0 ps. The slice's Liberty view
reads input setup up to 1.1 ps better than its netlist at ``rq_lookup_key[25]`` (``make
slice-view-compare`` on K2, which fails at its 1 ps tolerance), the same loss inside the view
writer as in run V2 (Slice views record). It was not removed; the top's repairs keep 2 ps of
setup in hand for it instead. K7 is K6 with both margins.

==========================================  ===============  ===============  ===============
Figure                                      R4               K6               K7
==========================================  ===============  ===============  ===============
Hold buffers, finished top                  2,397            944              938
Top registers at SS, mean (late, ps)        836.7            546.0            543.2
Flat timing: SS setup, SS hold, FF hold     +29.8, +9.8,     +38.6, +11.4,    +38.6, +15.0,
(netlist session, ps)                       +4.3             +3.4             +3.6
Boundary figure (ps)                        0.70             1.99             1.98
Top setup, hold at finish (router, ps)      +29.8, +4.3      +46.1, +1.0      +48.1, +2.9
Clock network power of the top at TT (mW)   5.25             .                5.51
Placed cells, top and slice                 63,484, 44,136   .                60,434, 42,793
==========================================  ===============  ===============  ===============

K7's slice is byte for byte K2's (11_finish.def sha256 83b1ef78...). K7 is the layout of
release 1.4, whose whole sign-off is run R5.

5 Not done or not checked
=========================

- SLVT clock buffers and a tree of the project's own, routed by hand from the floorplan, were
  not tried, since the stock builder with the gates moved met the target.
- The top's clock network costs 0.26 mW more than R4's. Whether the chains of the
  port-register gates account for it was not read.
- The top's own total in the census reads 27% over the sign-off record (Clock-tree baseline
  record), so only the census's clock figure of the top is compared here.
- K4 and K6 were built on top of earlier stages of the same run; K7 was built from a clean
  copy of the slice's build and rebuilt the whole top.
