==================================
Top power grid and static IR drop
==================================

The top's grid carries both rails from bumps on the M9 straps down to its own M5 and M6 straps
and to the M6 supply pins of the eight slices. Run T6 failed drc on that grid's via arrays between
M6 and M7, and its ir check could not start on VDD. Run G1 is the top rebuilt from the frozen
netlist with the new grid of commit f9d87fb and the feed points of commit d09f443, and run G2
the same with the denser grid of commit c41e437 (section 5); run G3 tried a denser M8 and M9
still and stopped at global route. Every stage ran at TOP_THREADS=4, on the hand-off views of
the signed-off slice (run S7).

1 DRC cause
===========

The whole sign-off of run T6 (``build/signoff/dtc_top_full``, 483 of the die's 2,415 windows)
reported two classes that stock blocks do not have::

    fail rule/M7.W.2: 544 of 'Max. horizontal width of M7 : 640nm' at (135.00, 172.59) ...
    fail rule/V6.S.1-2-3: 5841 of 'Min. spacing between V6 : 45nm' at (135.48, 172.71) ...

Every M7.W.2 marker is 1.576 x 0.260 um, centred on an M9 strap (x = 5 + 10k um) over an M6
strap or pin. The top grid had no M7 straps: add_pdn_connect from M6 straight to M9 built a
via stack at each crossing of an M9 strap (1.6 um) with an M6 strap or slice pin (0.288 um),
whose M7 pad took the width of the M9 strap. The deck allows M7 at most 0.64 um across and no
width that is an even multiple of 32 nm. In the spine the markers sit on the top's own M6
straps (y 146.7 to 194.2 um, 30 to 33 a row); over the slices they sit on the slices' M6 pins.
The V6 arrays in those stacks used the wide-power rule's bar cuts (0.288 x 0.032 um) in five
columns at 0.322 um, 34 nm apart, against the deck's 45 nm.

2 Fix
=====

In G1 each M9 strap has an M7 strap of 0.544 um under it, at the mesh's pitch and offset. The M6
straps and the slices' M6 pins join the M7 straps through square 32 nm cuts at a 0.078 um
pitch (46 nm apart), and the M7 straps join M8 and M8 joins M9 at the 0.114 um pitch that the
stacks had. M8 now joins the straps below it as well as M9, so it carries current across the
die; in T6 only 211 arrays joined it to M9. The following table gives the grid's parameters
before and after.

+----------------------+---------------------------+---------------------------+---------------------------+
| Parameter            | T6 (commit 819d940)       | G1 (commit d09f443)       | G2 (commit c41e437)       |
+======================+===========================+===========================+===========================+
| M8, M9 mesh          | 1.6 um straps, one of     | unchanged                 | 1.6 um straps, one of     |
|                      | each rail every 20 um     |                           | each rail every 10 um     |
+----------------------+---------------------------+---------------------------+---------------------------+
| M7 straps            | none                      | 0.544 um, one of each     | as G1, and a pair 0.5 um  |
|                      |                           | rail every 20 um, under   | either side of each slice |
|                      |                           | the M9 straps             | column's centre line      |
+----------------------+---------------------------+---------------------------+---------------------------+
| M6 straps and slice  | stack to M9, cut pitch    | to M7, cut pitch 0.078 um | as G1                     |
| pins to the grid     | 0.114 um                  |                           |                           |
+----------------------+---------------------------+---------------------------+---------------------------+
| V6 array at a        | 3 x 5 bars 0.288 x 0.032  | 4 x 7 cuts of 0.032 um,   | as G1                     |
| crossing             | um, 34 nm apart           | 46 nm apart               |                           |
+----------------------+---------------------------+---------------------------+---------------------------+
| M7 at a crossing     | pad 1.6 x 0.288 um        | strap 0.544 um            | as G1                     |
+----------------------+---------------------------+---------------------------+---------------------------+
| M7 to M8, M8 to M9   | in the stack, 0.114 um    | 14 x 5 and 14 x 14 cuts,  | as G1                     |
|                      |                           | 0.114 um                  |                           |
+----------------------+---------------------------+---------------------------+---------------------------+
| Via arrays in the    | 3,516 stacks, 211 M8 to   | 3,801 M6 to M7, 1,201 M7  | 4,281 M6 to M7, 2,675 M7  |
| finished DEF         | M9                        | to M8, 1,156 M8 to M9     | to M8, 4,624 M8 to M9     |
+----------------------+---------------------------+---------------------------+---------------------------+

3 DRC check of the grid
=======================

The sign-off drc check samples windows at about 43 s each and took 39 minutes on run T6 at
about fifteen windows at once; at the four threads of this work it would take well over an hour,
so it was not run on G1. The grid was judged at the PDN stage instead: ``make toplevel-pdn``,
the stage DEF streamed to GDS by flow/top_gds_merge.py with the slice's GDS, and the rules of
the kit's KLayout deck for M6 to V9 (70 rules, the deck's own text from its M6 section to its
V9 section) run on the whole die with four threads. That check keeps KLayout's hierarchy, so a
marker inside a via definition counts once per definition. The following table gives its
results for the PDN stages of T6, G1, G2 and G3.

+-------------+---------+---------+---------+---------+----------------------------------------------+
| Rule        | T6 grid | G1 grid | G2 grid | G3 grid | Note                                         |
+=============+=========+=========+=========+=========+==============================================+
| M7.W.2      | 3,516   | 0       | 0       | 0       | one at each stack                            |
+-------------+---------+---------+---------+---------+----------------------------------------------+
| V6.S.1-2-3  | 12      | 0       | 0       | 0       | counted per via definition                   |
+-------------+---------+---------+---------+---------+----------------------------------------------+
| V6.M7.AUX.2 | 9       | 28      | 28      | 28      | stock blocks break it too; not judged        |
+-------------+---------+---------+---------+---------+----------------------------------------------+
| V7.M8.AUX.2 | 42      | 70      | 120     | 55      | stock blocks break it too; not judged        |
+-------------+---------+---------+---------+---------+----------------------------------------------+
| other rules | 0       | 0       | 0       | 0       | M6, M7, M8, M9 width and spacing, V7, V8, V9 |
+-------------+---------+---------+---------+---------+----------------------------------------------+

The same check finds both of T6's classes on T6's grid, so it is seen to fail on a bad input.
It saw no signal wiring, since it ran before placement.

4 Feed points and IR drop
=========================

Run T6's power.sources had been written by the PDN stage of an earlier die and copied into the
configuration by hand; the first VDD point, (15.0, 6.913) on M9, lay below the end of the VDD
strap at x = 15 um, which starts at 8.288 um. flow/power_sources.py now writes
``signoff/dtc_top_sources.toml`` from the finished DEF (``make toplevel-sources``). Each
rail's bumps stand on a 40 um square grid (the specification plans at most 50 um), the ground's
rows half a pitch from the supply's, each bump on its rail's nearest M9 strap within its 16 um
pad, with a point at -6, -3, 0, 3 and 6 um along the strap wherever the strap runs. G1 gives
680 points on 34 straps for each rail, G2 731 points on 68 VDD straps and 680 on 68 VSS straps,
and neither leaves a bump off the straps. The script stopped with an error on two bad inputs:
the floorplan DEF, which has no supply straps, and a setting of a 60 um bump pitch.

The configuration includes the generated file, which is committed so that the configuration
reads without a build. A file under build/ would move with the layout by itself, but every
sign-off run of the top, the testbench runs of ``make bench`` among them, would then stop with a
configuration error on a clean checkout.

5 IR cause and second fix
=========================

The ir check takes each slice copy's power from the slice's own sign-off report under
build/signoff. Run T6's build folder had none, so its VSS drop (0.92%) carried the top's own
16.9 mW and no slice current. For G1 the report of the slice's whole sign-off (run S7, 46.8 mW)
was copied into this build folder's ``build/signoff/dtc_slice_full``; the check then counted
392 mW. The following table gives the ir runs, each from ``signoff run signoff/dtc_top.toml
--only lock,design,ir -j 4 --out build/signoff/RUN``.

+--------+--------+-----------------+------------------------------------+------------------------------------+
| Run    | Layout | Slice power     | VDD                                | VSS                                |
+========+========+=================+====================================+====================================+
| ir_1   | G1     | none (as T6)    | 0.758%, 5.31 mV at input9120       | 0.481%, 3.37 mV at                 |
|        |        |                 | (0.594, 142.29)                    | clkbuf_leaf_158_clk (491.3, 164.2) |
+--------+--------+-----------------+------------------------------------+------------------------------------+
| ir_2   | G1     | 8 x 46.8 mW     | 3.430%, 24 mV at u_slice_0         | 3.570%, 25 mV at u_slice_7         |
|        |        |                 | (101.331, 73.257)                  | (580.851, 268.137)                 |
+--------+--------+-----------------+------------------------------------+------------------------------------+
| ir_3   | G2     | 8 x 46.8 mW     | 1.693%, 11.8 mV at u_slice_0       | 1.636%, 11.4 mV at u_slice_0       |
|        |        |                 | (101.331, 73.257)                  | (101.331, 72.873)                  |
+--------+--------+-----------------+------------------------------------+------------------------------------+

In ir_2 every worst point is a slice's own terminal, at the middle of its pin rows. The check
sinks a slice's current at the middle of each of its 27 M6 pin shapes of a rail (2.5 mA each),
and the current files show it arriving along the pin from the M7 straps at x = 95 and 115 um
(1.67 and 0.82 mA). Along 6.3 um of a 0.288 um M6 pin at 0.38 ohm a square that is about 14 mV
of the 24 mV. The rest lies in the mesh, where each rail's bumps stand on every second M9 strap
and M8 spreads the current to the straps between.

G2 puts a pair of M7 straps 0.5 um either side of each slice column's centre line, so that every
pin is fed at its middle, and halves the pitch of the M8 and M9 straps, which carry no signals.
The M7 straps keep their 20 um pitch, because M7 carries the top's signals over the slices.

In ir_3 the worst points are still the slices' terminals, each about 12 mV down. The current
files of ir_3 show each VDD pin of u_slice_0 fed 1.4 to 2.0 mA over the 0.5 um from the centre
strap and 0.55 to 0.64 mA over the 6.3 um from the strap at x = 95 um, so the centre strap
itself stands about 4 mV below the mesh strap at 95 um. That drop lies in the 0.544 um M7
strap (0.74 ohm per um) between its joints to M8, which come every 10 um of each rail, and in
the mesh above.

G3 set the M8 and M9 straps to 1.2 um every 5 um per rail (joints to M7 every 5 um, 50% more
metal across the die). Its PDN stage passed the check of section 3 (table above), but its
global route left one gcell edge in the spine, at (206.3, 186.4) um, one track over its adjusted
capacity, and the stage stopped there. There was no time for another layout; the settings
stayed at G2's, and the G2 layout was rebuilt from the tools' cache with the same finished DEF
and the same feed points.

6 Results against the budget
============================

The top's share of the static drop is 1.5% per rail, and the slice's measured 0.39% (run S7)
adds to it. The following table gives the sums.

+------+--------------------+-------------+-----------------+-------------------+
| Rail | Top, G2 (ir_3)     | Slice, S7   | Sum             | Budget            |
+======+====================+=============+=================+===================+
| VDD  | 1.69% (11.8 mV)    | 0.38%       | 2.07%           | 1.5% top, 2% sum  |
+------+--------------------+-------------+-----------------+-------------------+
| VSS  | 1.64% (11.4 mV)    | 0.39%       | 2.03%           | 1.5% top, 2% sum  |
+------+--------------------+-------------+-----------------+-------------------+

The top misses its share on both rails, by 0.19 and 0.14 points, and the sums miss 2% by 0.07
and 0.03 points.

7 Not run or still open
=======================

- The sign-off drc check was not run on G1 or G2; only the PDN-stage check of section 3 was.
  It saw the grid alone, not the routed signal wires on M6 and M7 beside the new M7 straps.
- The top's IR drop misses its 1.5% share (section 6). The next step is the M7 strap between
  its M8 joints under the slices; G3's denser M8 and M9 need a route that clears one spine edge.
- The check sinks each slice's current at the middle of each pin shape, while the slice's own
  check feeds the same pins as ideal sources; the top's figure therefore follows where the M7
  straps cross the pins, and the two figures do not describe one current path.
- The slice power in ir_2 and ir_3 came from a copy of the S7 sign-off report placed in this
  build folder; a run of the top without the slice's report counts the slices at 0 W, as T6 did.
- Timing of G2 was judged only by the flow's own report at finish (setup +21.6 ps, hold
  +4.8 ps, 0 router markers); a sign-off run of slack and electrical on it
  (``build/signoff/slack_g2``) had not finished when this record was written. The router used
  more M7 in G1 than in T6 (76,703 against 51,700 um of wire).

8 Grid G8: the drop met
=======================

The current files of ir_3 (section 5) put about 4 mV of the worst slice terminal's 11.8 mV in
the M7 strap on the slice column's centre line, between its joints to M8. With M8 one strap of
each rail every 10 um, each joint feeds about 4.5 mA of the 67 mA that a slice draws on a rail,
and the strap (0.74 ohm per um) carries it up to 5 um to the pins between two joints. Another
1 to 3 mV lay in M8, carrying each joint's current up to 5 um from the nearest M9 strap.

Layout G4 sets the M8 and M9 straps to 1.2 um, one of each rail every 5 um (commit 7e3d40d). Every
M7 strap then joins M8 every 5 um, which quarters the drop between joints, and each joint lies
within 2.5 um of an M9 strap. M8 and M9 carry no signals, so the denser mesh costs no tracks. G3
tried the same mesh and stopped at the layout's own global route with one spine edge over; G4
routed, and the spine's margin is the subject of section 9. The ir runs of this section read
the slice power of run S7, as ir_2 and ir_3 did, at ``-j 4``.

+--------+----------------------------------+-------------------------------+-------------------------------+
| Run    | Layout                           | VDD                           | VSS                           |
+========+==================================+===============================+===============================+
| ir_3   | G2 (T7)                          | 1.693%, 11.8 mV at u_slice_0  | 1.636%, 11.4 mV at u_slice_0  |
+--------+----------------------------------+-------------------------------+-------------------------------+
| ir_g4a | G4, mesh 1.2 um every 5 um       | 1.335%, 9.35 mV at u_slice_0  | 1.314%, 9.20 mV at u_slice_3  |
+--------+----------------------------------+-------------------------------+-------------------------------+
| ir_g5d | G4 with M3 straps and M6 straps  | 1.916%, 13.4 mV at            | 1.316%, 9.21 mV at u_slice_3  |
|        | every 17.28 um (section 9)       | u_router.begin_tag_tap[3][7], |                               |
|        |                                  | spine (478.3, 191.4)          |                               |
+--------+----------------------------------+-------------------------------+-------------------------------+
| ir_g8  | G8, G4 with M3 straps and M6     | 1.336%, 9.35 mV at u_slice_0  | 1.315%, 9.20 mV at u_slice_3  |
|        | straps every 8.64 um (section 9) |                               |                               |
+--------+----------------------------------+-------------------------------+-------------------------------+

G4 and G8 meet the top's 1.5% share on both rails, and with the slice's 0.38% and 0.39% (S7) the
sums are 1.72% and 1.70% against 2%. The worst points are still slice terminals at the middle of
their pin rows. In G5d the spine's M6 straps stood 17.28 um apart, and a spine register at the
north edge of the spine then drew its current along up to 8.6 um of a 90 nm M3 strap; with the
M6 pitch back at 8.64 um in G8 the spine's cells no longer set the worst point.

The sign-off drc check ran on G5d (``signoff run signoff/dtc_top.toml --only lock,design,drc
-j 6``, 483 of 2,415 windows, 2,702 s) and passed, with no marker in any judged rule. G8 has
the same via arrays and straps, with M6 straps twice as dense. The unjudged rules that stock
blocks also break counted 202,580 markers in 18 rules against 208,671 in 17 on T7. The new rule
is V3.M4.AUX.2 (451 markers), at the single-row V3 cuts of the stacks from the M3 straps to M6.

+----------------------+---------------------------+-----------------------------------------+
| Parameter            | G2 (T7, commit 34032e5)   | G8 (commit 2afdb66)                     |
+======================+===========================+=========================================+
| M8, M9 mesh          | 1.6 um, one of each rail  | 1.2 um, one of each rail every 5 um     |
|                      | every 10 um               |                                         |
+----------------------+---------------------------+-----------------------------------------+
| M7 straps            | 0.544 um every 20 um a    | unchanged                               |
|                      | rail, centre pairs        |                                         |
+----------------------+---------------------------+-----------------------------------------+
| Own area, vertical   | M5 straps of 0.12 um,     | M3 straps of 0.09 um, same pitch, joined|
| straps               | pairs every 8.64 um,      | to the rails by V2 and to M6 by stacks  |
|                      | stacks from the rails     | with one row of cuts                    |
+----------------------+---------------------------+-----------------------------------------+
| Own area, M6 straps  | 0.288 um, pairs every     | unchanged                               |
|                      | 8.64 um                   |                                         |
+----------------------+---------------------------+-----------------------------------------+
| Bump feed points     | 731 VDD, 680 VSS          | 748 VDD, 680 VSS                        |
+----------------------+---------------------------+-----------------------------------------+

9 Attempts
==========

The top's drop was attacked three times at its cause. G1 joined the slices' pins through M7
straps under every M9 strap, G2 fed each pin row at its middle and halved the mesh pitch, and
G4 (kept in G8) quartered the M7 strap between its joints to M8. G3 was the same idea as G4 and
was not finished.

10 Not run or still open
========================

- The drc check of G8 itself runs only in its whole sign-off; the drc run above is G5d's.
- The ir runs read a copy of run S7's slice report, as before; make signoff reads the slice's
  report from the same run.
- The flow's own drop analysis was not run on any layout.

11 Grid G9: VDD straps by the west edge (release 1.5)
=====================================================

Run R6 (the whole sign-off of commit b348b69, ``runs/top_signoff_7.txt``) failed the top's
ir check on VDD at 1.77% (12.4 mV) against the 1.5% share. The following was read from that
run's voltage files (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of its sign-off
folder):

- Of the 2,000 worst VDD points, all lie in the strip between the west edge and slices 0
  and 4 (x below 27 um), round y 140 and y 200 um. East of the spine the worst VDD point
  read 1.66 mV, and in the spine 6.6 mV.
- Along the worst row (y 202.23 um) the VDD rail read 0.6928 V at x 18 um and fell steadily to
  0.6876 V at the edge, 0.43 mV a micron over the last 8 um against 0.18 over the 9 um before.
- In that strip the pattern put the first VDD straps at 8.1 um (M3) and 15 um (M7), and the
  first VSS straps at 3.8 um (M3) and 5 um (M7). The worst VSS point of the strip read
  6.8 mV.
- The strip holds the input buffers of the 621 ``tl_`` pins, which now also drive the read
  address compare of the top's ingress.

G9 (commit e24ee79) adds one VDD strap on M3 at 2.48 um (0.09 um wide, joined to the rails
by V2 and to the VDD M6 straps by the one-row stacks) and one on M7 at 2.0 um (0.544 um,
joined to the M6 straps and to M8), so that VDD is fed in the strip as VSS is. The offsets
keep the M3 strap outside strap_edge_clearance; the west pins lie on M4, so the M7 strap
meets none.

The top laid out again on R6's netlist with G9 routed with no marker (finish setup
+46.9 ps, hold +3.5 ps), and its def matched that of run R7 byte for byte (md5 90575f1d). The
ir check alone on it (``signoff run signoff/dtc_top.toml --only ir``, 3,167 s) passed:

+------+-------------------------------------+-------------------------------------+
| Rail | R6 (G8)                             | G9 (ir check alone, R7's layout)    |
+======+=====================================+=====================================+
| VDD  | 1.77% (12.4 mV), west edge at       | 1.36% (9.49 mV), slice 0's pins     |
|      | x 0.3 um, y 202.2 um                | (101.3, 73.3) um                    |
+------+-------------------------------------+-------------------------------------+
| VSS  | 1.32% (9.26 mV), slice 2's pins     | 1.32% (9.27 mV), slice 3's pins     |
+------+-------------------------------------+-------------------------------------+

The worst VDD point of the west strip fell from 12.4 to 5.49 mV, at (21.8, 38.6) um, and the
worst points of both rails are again the slices' own terminals.
