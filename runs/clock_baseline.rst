======================
Clock-tree baseline
======================

Run B0 (on R4's build, commit 6042953) measures the clock trees of release 1.3 as built, so that
later layouts can be compared against it. It is ``make hold-census`` on run R4's databases,
hand-off parasitics and workload activity, with nothing rebuilt. The build folder held links to
R4's slice, top, kit and checks folders, and the census wrote its fragments and report into a
folder of its own. Every session ran on one thread, and the two clock-network sessions ran side
by side, so the run used two cores. Sections 1 to 8 of its report are the same as R4's census,
line for line, except for the header fix of section 2 (section 4 below).

1 Method
========

The census gains one session per level, each at TT with the level's hand-off SPEF of that
corner. A session walks the tree from each clock port through buffers and clock gates, sums the
routed length of the tree's nets from the database and their extracted wire and pin capacitance
(pins at the larger of rise and fall), and times power on the workload's activity. The activity
is the VCD that ``make workload-netlist`` writes from the window of the sustained workload on
the routed netlists of the top and its slices. The slice's session reads the scope of
``u_slice_0`` alone, and the top's the scope of the top with the slices as blocks.

Clock power is the power of the tree's buffers and gates: internal, leakage, and switching,
which holds the wire and the clock pins of every sink that they drive. It equals the Clock group
of the timer's power report, and leaves out the internal power of the registers' clock pins,
which stays in the Sequential group. The own total adds 1.2 mW to each 128x64 macro, as the
specification's power limits do, and the top's own total leaves out the eight slices.

A session fails on a missing activity file, on an activity that annotates under 95% of the
pins or leaves any clock gate's enable without the workload's activity, on a loaded clock net
without a routed wire or extracted capacitance, and on a missing report_power group.

2 Slice
=======

The following table gives the slice's clock figures. Insertion delay runs from the slice's
``clk`` pin to each sink, with extracted parasitics and derates; late is the setup arrival and
early the hold arrival.

================================================  ===========  ===========  ===========  ======
Item (ps, or as stated)                           Min          Mean         Max          Pins
================================================  ===========  ===========  ===========  ======
Insertion SS, flops, late                         383.6        402.6        415.9        8,927
Insertion SS, flops, early                        322.3        342.8        357.3        8,927
Insertion SS, macro clock pins, late              431.2        443.0        452.0        12
Insertion SS, macro clock pins, early             371.4        383.4        391.2        12
Insertion FF, flops, late                         213.5        221.8        233.5        8,927
Insertion FF, flops, early                        181.9        190.6        201.6        8,927
Insertion FF, macro clock pins, late              233.9        238.9        245.6        12
Insertion FF, macro clock pins, early             204.6        208.0        213.6        12
Levels of buffers and gates above a flop          7            8.1          9            8,927
Levels above a macro clock pin                    8            8.0          8            12
================================================  ===========  ===========  ===========  ======

The following table gives the slice's clock network at TT.

================================================  ==============================================
Item                                              Slice
================================================  ==============================================
Tree levels                                       9
Clock buffers by size                             BUFx4 427, BUFx8 332, BUFx12f 473, BUFx16f 55,
                                                  1,287 in all (RVT)
Clock gates by cell                               ICGx2_L 4, ICGx3_L 24, ICGx3_R 3, ICGx4_L 10,
                                                  ICGx4_R 5, ICGx5_L 5, ICGx5_R 4, ICGx5p33DC_L 6,
                                                  ICGx5p33DC_R 1, ICGx6p67DC_L 19, ICGx6p67DC_R 1,
                                                  ICGx8DC_L 52, ICGx8DC_R 3, 137 in all
Clock nets                                        1,425, every one loaded and routed
Routed clock wire length                          43,230.8 um (9.2% of the slice's 471,530 um)
Clock capacitance, TT                             6,869.6 fF wire, 6,942.0 fF pin, 13,811.6 fF
Clock power, TT                                   2.130 mW (internal 0.856, switching 1.273,
                                                  leakage 0.001)
Own total, TT                                     47.32 mW: 32.92 mW Liberty (27.40 mW of it the
                                                  macros) and 14.40 mW macro estimates
Clock share                                       4.50% of the own total, 4.55% of the sign-off
                                                  figure of 46.77 mW
================================================  ==============================================

The slice's own total is 1.2% above the sign-off figure of 46.77 mW, and the sign-off report of
R4 gives 2.09 mW for its Clock group against B0's 2.13 mW (+2.1%). The slice's split can be
trusted to about 2%.

3 Top
=====

The following table gives the top's clock latency from its ports, with extracted parasitics and
derates.

================================================  ===========  ===========  ===========  ======
Item (ps, or as stated)                           Min          Mean         Max          Pins
================================================  ===========  ===========  ===========  ======
SS, slice clock pins, late                        411.8        426.9        447.2        8
SS, slice clock pins, early                       362.3        376.0        395.1        8
SS, top registers on clk, late                    790.8        836.7        870.8        15,538
SS, top registers on clk, early                   691.8        729.3        758.0        15,538
SS, top registers on pclk, late                   247.5        249.5        251.9        88
SS, top registers on pclk, early                  216.2        217.4        219.0        88
FF, slice clock pins, late                        226.7        232.8        242.3        8
FF, slice clock pins, early                       199.3        205.0        214.2        8
FF, top registers on clk, late                    418.6        450.9        468.0        15,538
FF, top registers on clk, early                   367.1        394.3        408.6        15,538
FF, top registers on pclk, late                   135.3        137.1        139.2        88
FF, top registers on pclk, early                  118.6        119.7        121.3        88
Levels above a top register on clk                15           17.3         20           15,538
Levels above a slice clock pin                    7            7.2          8            8
================================================  ===========  ===========  ===========  ======

The following table gives the top's own clock network at TT, without the slices' internals.

================================================  ==============================================
Item                                              Top
================================================  ==============================================
Tree levels                                       20 on clk, 5 on pclk
Clock buffers by size, clk                        BUFx4 842, BUFx8 379, BUFx12f 442, BUFx16f 9,
                                                  1,672 in all (RVT)
Clock buffers by size, pclk                       BUFx8 11, BUFx12f 7, BUFx16f 1, 19 in all
Clock gates by cell (clk)                         ICGx1_L 15, ICGx1_R 60, ICGx2_L 29, ICGx2_R 55,
                                                  ICGx2p67DC_L 2, ICGx2p67DC_R 1, ICGx3_L 7,
                                                  ICGx3_R 2, ICGx4_L 2, ICGx4_R 2, ICGx4DC_L 10,
                                                  ICGx4DC_R 13, ICGx5_R 2, ICGx5p33DC_L 24,
                                                  ICGx5p33DC_R 6, ICGx6p67DC_L 21, ICGx6p67DC_R 6,
                                                  ICGx8DC_L 67, ICGx8DC_R 23, 347 in all
Clock nets                                        2,040, of which one drives nothing
                                                  (``clknet_leaf_57_clk``, from the leaf buffer
                                                  ``clkbuf_leaf_57_clk``)
Routed clock wire length                          49,374.9 um (4.4% of the top's 1,109,620 um)
Clock capacitance, TT                             7,423.3 fF wire, 10,791.9 fF pin, 18,215.2 fF
Clock power, TT                                   5.253 mW (internal 2.277, switching 2.975,
                                                  leakage 0.002)
Own total, TT                                     22.91 mW, against 17.43 mW for the sign-off's
                                                  whole design less eight slices
Clock share                                       22.9% of the own total, 30.1% of 17.43 mW
================================================  ==============================================

The following table gives the finished top's 2,397 hold buffers by the class of the worst hold
path through them and by the repair that placed them.

============  ======  ======  ======  =======  =====  ======  =====
Class         Tree    Global  Detail  Recover  ECO    Finish  Total
============  ======  ======  ======  =======  =====  ======  =====
tl, walk      2,190   6       0       0        0      0       2,196
Slice         0       0       0       0        0      0       0
Internal      149     27      0       0        14     0       190
Scan          4       0       0       0        0      0       4
Other ports   5       2       0       0        0      0       7
Total         2,348   35      0       0        14     0       2,397
============  ======  ======  ======  =======  =====  ======  =====

The top's own total is 31% above the sign-off's figure, so its total can't be trusted as it
stands. The gap is not in the clock network. The sign-off report of R4 gives 5.19 mW for the
top's Clock group against B0's 5.25 mW (+1.2%), and 6.03 mW for Sequential against 6.54 mW,
but 6.21 mW for Combinational against 11.10 mW. The activity file starts at the window of the
workload, when every cycle offers a read and a write, while sign-off's activity spans the
whole 7,168 ns run, reset and warm-up included, so the data paths toggle more in B0's file.
The clock power itself hardly depends on that, and the top's clock power can be trusted to
about 2%; its share of the top's own power rests on the total and should be read against the
17.43 mW figure.

4 Fix to the census
===================

Section 2 of the census report printed six class columns under the headings Tree, Global,
Detail, ECO, Finish and Total, but the rows held seven figures (the five repairs, the finish
and the sum), and the format dropped the last. The ECO's 14 internal buffers stood under
Finish, and the total column was lost. R4's census read::

      Class             Tree    Global    Detail       ECO    Finish     Total
      internal           149        27         0         0        14         0

B0's census, with the Recover column added and the sum printed, reads::

      Class             Tree    Global    Detail   Recover       ECO    Finish     Total
      internal           149        27         0         0        14         0       190

5 Bad cases
===========

``make check-hold-census-bad`` now also runs the slice's clock network on an activity file that
does not exist and on one that holds the slice clock alone. Both sessions fail, as they must::

    == no_activity.vcd
    census: no workload activity at tests/cases/hold_census/no_activity.vcd
    == clock_only.vcd
    census: activity of clock_only.vcd: 0.0% of the pins annotated, under 95%; 137 clock
    gates without workload activity on ENA, such as ...

Before the check on annotation was added, the clock-only file passed and gave 2.65 mW of
clock power and 76.9 mW in all, since the timer fills unannotated pins with its default
activity.

6 Run time and what was not measured
====================================

The whole census took 5 minutes 49 seconds at one thread a session, against about one minute
for R4's census at four threads. Each clock-network session spends about three and a half
minutes reading the 2.9 GB activity file, and the two run side by side.

The following were not measured:

* The slice's figures come from ``u_slice_0``'s activity alone; the other seven slices' scopes
  were not read.
* The internal power of the registers' clock pins is in the Sequential group, not in the clock
  power.
* The activity comes from a simulation without cell delays, so glitch power is left out.
* The macros' power is their typical Liberty view and the specification's 1.2 mW estimate
  each, so the slice's total is an estimate.
* The top's own total does not count the switching power of nets driven by the slices
  (0.049 mW in the timer's Macro group), since it leaves the slices out.
