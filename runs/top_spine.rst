=========================================
Spine route check at the APB's exit (TS1)
=========================================

The spine route check (make toplevel-dr09, design-review case DR-09) routes
the placed top globally at the kit's adjustment of 0.25 and fails on any
overflow in the spine. On T6's placement it failed with 5, 7 and 4 tracks
over on M2, M4 and M6 at x 353 to 366 um, y 186 to 195 um, next to the
mouth of the north middle channel. Run TS1 passes it on the same die.

All runs here read the slice hand-off of 17:19 (its parasitics differ from
T6's copy, sha256 0f0fc447 against ea1c2a66), at TOP_THREADS=4. Run B is
commit 91e0669 on that hand-off, in build/run_base; run TS1 is commit
eeb9e5d, in build/top_ts1 (the build folder /var/cache/dtc-build-h3).

1 Cause
=======

Two things crowded the spine's top rows beside the mouth.

The channel blockages were soft. The floorplan made them with
``setSoft 0``, which takes no value and marks a blockage soft, so the
placer put 198 cells into the north middle channel (30 input and 34
output buffers at the APB pins, 11 APB flops and 123 gates and repair
buffers) and 29 into the south one. Their nets left the channel at its
mouth and turned east in the spine's top rows.

The spine's outer rows stopped 0.54 um from the slices, along the edge
where each slice brings 708 pins down on M5. The congestion map of B
(x 250 to 460 um) showed the spine's top ten gcell rows at 76 to 86% of
M2 and 75 to 85% of M4, against 73 and 76% in its middle rows, with 23
and 35 full gcells a row against 6 and 14.

The APB bus itself is a small part of it. In the gcells that overflowed
(x 355 to 370 um, y 185 to 192 um), nets with an APB port or an APB cell
on them held 1 to 2% of the horizontal guides of B, and the channel
cells' nets 7 to 11%.

2 Fix
=====

Commit 8c14f69 makes the channel blockages hard, fails the floorplan if
one is soft, and removes the short rows and 6,492 taps that the slice cut
leaves in the channels. Commit 9efdc80 stops the rows eight rows (2.16 um)
short of the slices' pin edges. Commit 86075ee deletes the last congestion
report before the check routes, since a clean route writes none and a
stale one stood in its place.

The following table gives the check for each part of the fix alone. Each
run is B with the changes marked; only A2 and A3 move the APB pins.

===== =========================== ============ =========== ============
Run   Change                      M2, M4, M6   Setup ps    Check
                                  over         (placed)
===== =========================== ============ =========== ============
B     none                        3, 1, 1      +79.1       fails
D     keep-out rows only          1, 0, 0      +40.6       fails
A     hard channels only          1, 6, 0      +49.2       fails
A2    hard channels, APB pins     3, 3, 0      +54.9       fails
      spread over the north
      slices of columns 1 and 2
      on M7
A3    A2 and keep-out rows        0, 0, 0      +51.8       passes
TS1   hard channels and           0, 0, 0      +68.0       passes
      keep-out rows
===== =========================== ============ =========== ============

Spreading the APB pins over the slices was tried because the bus turns at
the mouth, but it added horizontal wire in the spine (M2 983,268 track
gcells against 975,874 in TS1) and did not clear the check on its own, so
the pins stay in the middle channel.

3 Before and after
==================

The following table compares T6, B and TS1. The check's figures are the
spine's tracks over on each layer at 0.25; the rest come from each stage's
own report, setup at SS and hold at the worse corner.

=============================== ============ ============ ============
Figure                          T6           B            TS1
=============================== ============ ============ ============
Check, tracks over M2/M4/M6     5 / 7 / 4    3 / 1 / 1    0 / 0 / 0
Check, tracks over M3/M5/M7     0 / 0 / 0    0 / 0 / 0    0 / 0 / 0
Nets across columns 1 and 2     1,307        1,294        1,323
Placed setup / hold ps          +63.1 / 9.4  +79.1 / 9.4  +68.0 / 12.4
Tree setup / hold ps            -3.0 / -23.1              +0.9 / -0.9
First global route, edges over  1                         2
Global route, edges over        0                         0
Global route setup / hold ps    -5.0 / -7.6               +2.5 / +4.7
Detailed route markers          0                         0
Routed setup / hold ps          +21.4 / -6.3              +30.3 / +4.3
After the ECO setup / hold ps   +12.2 / +4.9              +30.3 / +4.3
Hold buffers                    13,070                    12,485
Top cells (without fill, taps)  72,021                    71,342
Taps                            14,719                    8,173
=============================== ============ ============ ============

The spine's tracks at the check of TS1, summed over its gcells, are in
build/top_ts1/reports/top_route_check.txt::

   Layer  Direction      Capacity        Usage   Overflow Worst cell
   M2     HORIZONTAL      1403350       975874          0          0
   M4     HORIZONTAL      1128205       805422          0          0
   M6     HORIZONTAL       846430       651445          0          0

TS1 met hold after detailed route, so its ECO stage had nothing to repair.
That branch had never run and stopped on a ``return`` outside a procedure;
commit eeb9e5d ends it with the stage's report. The top-outline and
top-check own checks pass on TS1's placement (die 682.020 x 341.010 um,
channels 9.882 um, every pin group on its edge).

4 Global-route margins
======================

The layout's own global route keeps 10% of M2 and 5% of M3 to M7 for the
detailed router. Larger margins were tried on TS1's tree, each read from
its congestion report after repair.

=========================== ============ ===============================
Adjustment                  Edges over   Where
=========================== ============ ===============================
0.25 on M2 to M7            31           x 353 um, y 180 to 192 um
M2 0.20, M3 to M7 0.15      1            x 4 um, y 211 um
M2 0.15, M3 to M7 0.10      2            x 4 um, y 202 and 211 um
M2 0.10, M3 to M7 0.05      0
=========================== ============ ===============================

At 0.25 the edges stand in one gcell column, under the M5 strap pair 7 um
east of the north middle channel, whose M2 to M5 via stacks fill M4 there.
At the smaller margins they stand at the west edge, where the tl pins
cross the first M9 strap's via stacks. The margins stay as they were.

5 Not run or still open
=======================

- Sign-off was not run on TS1, neither slack nor drc, and flat timing was
  not run. The figures above are the flow's own.
- The ECO margin of the layout's global route stays at 5 to 10% of the
  tracks, with the two places of section 4 short of more.
- TS1 has 6,546 fewer taps than T6: the 6,492 in the channels, which hold
  no cells, and 54 fewer on the shortened rows. No well or latch-up rule
  was checked on it.
- Runs A, A2 and A3 were made on uncommitted states of the worktree, and D
  from a copy of the flow in a scratch folder; none of them is kept.
- The floorplan's two new stops were each seen to fail once, on copies of
  the flow in a scratch folder: with a soft blockage ("the channel
  blockage at 176.31 0 is soft") and with rows cut 5 um from the slices
  ("no rows found in the channels"). Neither bad case is kept as a test.

6 The spine on the new grid (TS2)
=================================

On T7's placement the check left 4 gcell edges on M4 and 1 on M6 one track over, at x 275, 349
and 362 um in the spine's outer rows. T7's record put this down to the M7 straps that grid G2
runs over the spine. A scratch run on the same placement with every M7 strap and V6 array in the
spine deleted still left 3 edges on M4 and 1 on M2, at x 349 and 202 um, so the straps were not
the cause; they had only moved the placement.

The spine's horizontal tracks summed per gcell column on T7's placement show the cause. Each M5
strap of the top's own grid took a via stack from the rails through M3 and M4 in every row, and
its column stood at 94% of M4 against 81% in the columns beside it::

   column x um   M2           M4           M6
   274.74        1056/1270    820/1021     661/766
   275.31        1065/1270    960/1021     670/766    M5 strap stacks
   348.27        1075/1270    841/1021     673/766
   348.84        1063/1270    953/1021     679/766    M5 strap stacks

Every overflowing edge lay in such a column, or in the outer rows, where M6 was 85 to 89% used
along the slices' pin edges. The fix takes the stacks out of M4. The top's own vertical straps
move to M3 (0.09 um, same pitch and offsets), joined to the rails by V2 alone and to the M6
straps by stacks with one row of cuts. The following table gives the steps on the placement of
each layout, every one at TOP_THREADS=4 from the same netlist and slice hand-off, with the
check's overflow per layer at 0.25.

=====  =====================================  =================  ==========================
Run    Grid of the top's own area              Check at 0.25      Layout's own route
=====  =====================================  =================  ==========================
T7     M5 straps, M6 every 8.64 um (G2)        M4 4, M6 1         passed at 0.10 / 0.05
G5     M3 straps, full stacks to M6            M4 1               not run
G5c    M5 straps, M6 every 17.28 um            M2 1, M4 1         not run
G5b    M3 straps, full stacks, M6 every        passed             7 edges over at 0.10 /
       17.28 um                                                   0.05, at the stacks
G5d    G5b with one row of cuts in the         passed             passed at 0.10 / 0.05
       stacks
G8     G5d with M6 every 8.64 um again         passed             passed at 0.20 / 0.15
=====  =====================================  =================  ==========================

In G5 and G5b the stack from an M3 strap to an M6 strap had M4 and M5 pads as high as the
M6 strap (0.288 um), which closed six M4 tracks at each crossing: the one edge of G5 and the
seven of G5b stand on such crossings. One row of cuts keeps those pads one track high.

G8 was routed globally on its placement at larger adjustments with the check's own script
changed only in that value: at 0.27, 0.29 and 0.32 no gcell edge of the die was over capacity,
and at 0.40 the first edges appeared (M2, x 187 um, in the spine's middle rows).

7 Global-route margins on G8
============================

With the M4 columns free, the layout's own global route keeps 20% of M2 and 15% of M3 to M7
back for the detailed router (commit 422918f), the margins that had left one edge over at the
west edge on TS1. G8 routed with no edge over at both global routes. At the larger margins the
route after repair detours, and the flow's setup figure at global route fell to -170 ps on G5d;
after detailed routing it read -30.6 ps, and the routed ECO, which now repairs setup below
40 ps instead of 15, left +39.3 ps. The following table gives G8's stages.

=========================== ========== =========== ================================
Stage                       Setup ps   Hold ps     Note
=========================== ========== =========== ================================
place                       +87.4      +7.2
cts                         -27.6      +1.8
grt, first route            -74.5      -24.6       0 edges over
grt, after repair           +1.1       +0.1        0 edges over
drt                         +26.0      +3.9        0 router markers
eco, finish                 +37.8      +3.9        243 setup buffers, 1,300 nets
                                                   rerouted, 0 markers
=========================== ========== =========== ================================

The final setup figure of these layouts moves by tens of picoseconds with small changes of the
grid: 47.8 ps on G4, 16.0 ps on G5c taken to finish, and 14.5 ps on G5d with the ECO margin of
15 ps. The larger ECO margin took G5d to 38.9 ps at the old route margins.

8 Not run or still open
=======================

- The scratch runs (the deleted M7 straps, the column sums and the larger adjustments) used
  copies of the route check's script outside the repository; they are not kept.
- G5, G5b and G5c were stopped at the check or at global route.

9 The route check on release 1.5 (run R7)
=========================================

In run R7 (the whole ``make signoff`` of commit e24ee79, grid G9) the spine route check
failed with one M4 gcell edge one track over its capacity at 0.25, at x 345.4 to 346.0 um,
y 193.8 to 194.4 um: the spine's top gcell row at the corner of the north middle channel's
mouth and slice 6. The router reported free tracks on it (GRT-9010). Its 23 nets include
apb_pwdata[8], [16] and [26], whose pins stand at x 343.8 to 344.6 um on the north edge
and whose first cells (rebuffer15, 35 and 54) stand in the spine's last row east of the
mouth, at x 349 to 356 um, y 191.7 to 192.2 um. Run R6 on grid G8 passed the check; the two
placements differ because the placer's routability pass sees the grid.

The check's route, read back from R7's ``top_route.odb`` gcell by gcell from x 329 to 372 um,
holds the spine's top fifteen gcell rows (y 186 to 194.9 um) east of the mouth at their
capacity on M6 in nearly every gcell, and on M2 and M4 in most, with the VSS M6 strap at
y 194.05 um in that band. The band has no margin at 0.25, so whether a placement passes
turns on one track.

One change was tried in the working build on R6's netlist and not kept: the placement stage
routed at the check's adjustment itself and spread the cells round each edge over capacity,
as the global route stage does. Its own route found R7's edge (round 0) and none after one
round (60 cells padded by a site), but the check, routing the saved placement in its own
session, found one M2 edge one track over at x 429.8 um, y 191.5 um, in the same band. The
patch is not in the tree.

A second change was tried the same way and not kept: the M6 straps' offset stepped on from
5.84 um instead of 4.11 um, so that no strap lies in the spine's outer rows (y 146.07 to
148.23 and 192.78 to 194.94 um), where the VSS strap at 194.05 um and the VDD strap at
146.67 um had stood. The check then failed on M2 and M4, one track each, at x 429.8 to
430.4 um, y 190.4 and 193.2 um, the same gcell column as the first change's edge. Its M6
capacity in the spine did not change (846,430 tracks).

So three placements of the same netlist left one or two edges one track over, in the band
along the north slices' pin edges, at x 345 um or x 430 um. Slice 6's pins, counted in 5 um
bins along its south edge in R7's placement, run at 52 to 54 a bin from x 390 to 430 um and
fall to 2 a bin from 435 to 450 um: x 430 um is the east end of its densest run of pins, so
the wires of that run that go east cross the gcell column there in the band. No change that
passes the check was found in this session.

10 Spine rounds, pin spans and keep-out rows (runs P0 to P7)
=============================================================

The check's route is deterministic: a placement routed in a fresh session at the check's
settings gives the same gcells over capacity as the check. A second route in the same
session does not, because it starts from the first one's congestion. The placement stage
therefore routes the placed top as the check does, one fresh session a round
(``flow/top_place_spread.tcl``), pads the cells round any spine gcell over capacity and
places them again, and stops at the first round that finds none. These trial runs were made
with ``make toplevel-route`` (top at 4 threads, slice at 8) in working builds. P0 and P1 use
the RTL of release 1.5 as in run R7; P2 and P3 add the LP_FLUSH and FP_INVALIDATE mends of
RF-6 and the flush-invalidate cases; P4 to P7 use the release's RTL as laid out in run R8.

===== ================================================ ==================================== =========
Run   Change                                           Spine gcells over capacity, by round  Check
===== ================================================ ==================================== =========
P0    rounds alone, padding growing by a site a round  1, 1, 2 (x 345.4 and 429.8 um)       fails
P1    P0 and the slice's walk, write and               1 (x 278.2 um), 0                    passes
      reference-count pins in a span of their own
P2    P1 on the RTL with the flush mends               17, 14, 13, 17 (x 196 to 453 um)     fails
P3    P2 and the placer given the check's adjustment   13, 14, 11, 12                       fails
P4    P3 on the release's RTL, rows stopped sixteen    1, 12, 8, 5                          fails
      rows short of the pin edges
P5    P4 with padding of one site in every round       1, 12, 6, 5, 5, 5, 5                 fails
P6    P5 with rows stopped 24 rows short               3, 1, 4, 0                           passes
P7    P5 with the spine placed at 0.25 instead of 0.30 1, 1, 0                              passes
===== ================================================ ==================================== =========

- **Pin spans (P1).** The slice's walk, write and reference-count channels (227 pins) go to
  the top's east block. Among the other miss-status pins, the pin placer had packed them at
  the densest pitch (52 pins in 5 um) from 45 to 85 um along the slice's edge, and x 430 um
  in P0 is the east end of that run in slice 6. In a span of their own (56 to 78% of the
  edge) the densest runs are 20 um long. With the flush mends' RTL and the old spans, the
  slice's own global route stopped with 2 edges 2 tracks over; with the new spans it routed.
- **The placer's adjustment (P3).** The routability pass of global placement read no layer
  adjustment, so it spread the cells for a route with every track free. Given the check's
  0.25, round 1 fell from 17 to 13 gcells.
- **Keep-out rows (P4).** In P2 and P3 the gcells over capacity stood in the rows along the
  north slices, where the wires from the slices' pins turn, and the cells placed in those
  rows add their own M2 and M4 wires. With the rows stopped 4.32 um (sixteen rows) short of
  the pin edges, round 1 left one gcell, in the middle of the spine at x 196.7 um.
- **Padding.** A site of padding round a hot gcell moved the route elsewhere: after one gcell,
  the next round found 12 in P4 and P5. Growing the padding did not help either, and in P4 and
  P5 the layout's own global route after the clock tree stopped with 3 edges over its
  adjusted capacity.
- **Density (P7) against more keep-out rows (P6).** Both passed the check after a few rounds.
  In P6 the layout's own global route after the clock tree stopped with 14 edges over. In P7
  it routed with none, and the ECO stage ended at setup +36.9 ps and hold +4.1 ps, against
  +54.9 ps and +3.5 ps in R7. P7's settings are the release's (commit 8292a1d).

The check still passes only after rounds on the release's netlist: its route holds the spine
near capacity at 0.25, and a small move of cells shifts the edges over capacity rather than
removing them. The rounds make the saved placement one that the check's route has seen.
