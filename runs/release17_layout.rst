===================================================
Release 1.7: layout of the replay mend (R15 to R17)
===================================================

Release 1.7 changes the replay arbitration of the slice's miss-status file and drops the
replay wait counter of its held reads (Kokshetau-DTC design review, SP-7). It adds no pin and
changes no RTL of the top. Release 1.6's database was not on the machine, so both levels were
laid out again by the flow of release 1.6. Runs R15 to R17 are ``make signoff`` runs, each
from a clean clone with an empty build folder (slice at 8 threads, top at 4), and from R16 on
``make signoff`` runs the release bars (commit 96159ca). Setup is the worst func slack at SS
and hold the worst at FF, each from the stage's own report.

1 Runs
======

+-----+----------------------------+-----------------------------------------------------------+
| Run | Sources                    | Result                                                    |
+=====+============================+===========================================================+
| R15 | 96159ca, the replay mend   | The slice's global route stopped with one gcell edge over |
|     | and the release bars in    | its adjusted capacity in both of its routes (section 2).  |
|     | make signoff               | Stopped                                                   |
+-----+----------------------------+-----------------------------------------------------------+
| --  | trial of the seam keep-out | Slice global route with no overflow, finish setup +24.2   |
|     | in the working build       | ps, hold +9.2 ps, 61.4% placed and 63.6% finished         |
+-----+----------------------------+-----------------------------------------------------------+
| R16 | 05d6b37, the seam keep-out | Both levels laid out and handed off; the slice's whole    |
|     | of 10 x 24 um              | run and the own checks were under way when it was stopped |
|     |                            | to take the testbench cases of 39ce255 into the run       |
+-----+----------------------------+-----------------------------------------------------------+
| R17 | 39ce255, the new cases and | See section 3                                             |
|     | make bench-listed          |                                                           |
+-----+----------------------------+-----------------------------------------------------------+

R16 and R17 give the same finished layouts byte for byte (``11_finish.def`` sha256
6db792e4..., ``top_finish.def`` sha256 98b6a7ab...), since 39ce255 changes the testbench and
the Makefile only.

2 The slice's seam keep-out
===========================

The mended slice synthesized 45,585 cells (45,630 in release 1.6). Its first layout (R15)
stopped in the global route::

    global route: 1 gcell edges over capacity after repair
    violation type: Horizontal congestion
        comment: capacity:26 usage:27 congestion:1
        bbox = (83.7900, 118.5600) - (84.3600, 119.1300) on Layer -

The route before the repair had one edge over too, at x 83.2 to 83.8 um, y 113.4 to 114.0 um.
Both lie 4 um west of the seam of the back-to-back LP and FP columns (x 88.1 um) and 4 to 10 um
above the top of the seam's half-density keep-out (6 um wide, 12 um high from the column tops
at about y 97.7 um), where the east-west nets between the LP read path and the FP logic cross
to the pins. The keep-out now is 10 um wide and 24 um high and covers both places. The slice
then routed with no overflow in both routes, the flow's setup WNS went from +50.9 ps at
placement to +24.2 ps at finish and hold ended at +9.2 ps, and the utilization stood at 61.4%
placed and 63.6% finished, inside the pending bounds of 62.0% and 64.0%.

3 Run R17
=========

R17 is the make signoff of commit 39ce255 from a clean clone, 11,332 s. The slice's whole
run and its release bars ran beside the top's layout and the own checks, and the top's release
bars after them.

+------------------------------+------------------------------+------------------------------+
| Figure                       | Slice                        | Top                          |
+==============================+==============================+==============================+
| Whole run                    | SIGNOFF PASS, 28 checks      | not run                      |
+------------------------------+------------------------------+------------------------------+
| Release bars                 | SIGNOFF PASS, 29 checks      | SIGNOFF PASS, 30 checks      |
+------------------------------+------------------------------+------------------------------+
| Setup (SS), hold (FF)        | +29.3 ps, +8.5 ps            | +45.2 ps, +6.9 ps            |
+------------------------------+------------------------------+------------------------------+
| Static IR drop               | 0.39% (2.73 mV) on VSS       | 1.40% (9.82 mV) on VDD       |
+------------------------------+------------------------------+------------------------------+
| Power, workload at TT        | 48.68 mW                     | 412.45 mW with the slices    |
+------------------------------+------------------------------+------------------------------+
| Mutants, all and control     | 86.7%, 85%                   | 86.7%, 80%                   |
+------------------------------+------------------------------+------------------------------+
| Coverage, lines and branches | 100%, 99.3%                  | 99.9%, 99.5%                 |
+------------------------------+------------------------------+------------------------------+
| Synthesized cells            | 45,573 (sign-off's count)    | 47,931 (sign-off's count)    |
+------------------------------+------------------------------+------------------------------+
| Placed cells                 | 53,837                       | 66,963                       |
+------------------------------+------------------------------+------------------------------+

The top's layout: the spine route check passed in the placement's first round, and the global
route after the clock tree left four edges over after its three hot-spot rounds, each taking
one reserve track::

    global route: 4 gcell edges over capacity after round 3 of the hot spots
    global route: edge of 22 tracks takes 23, one from the reserve
    global route: edge of 16 tracks takes 13, one from the reserve
    global route: edge of 16 tracks takes 13, one from the reserve
    global route: edge of 14 tracks takes 13, one from the reserve

The routed ECO ended at setup +47.2 ps and hold +5.2 ps in the flow's own report, and the
finished top at +44.4 ps and +7.1 ps. The top's RTL is release 1.6's, but its synthesis gave
47,939 cells against 47,105 in R14 (47,931 and 47,097 in the sign-off's count), since it maps
against the new slice's timing views. The release bars compared the top's figures with R14's
record and passed (``top_release_7.txt``). Flat timing reads setup +28.0 ps (SS) and hold +21.3 ps (SS) and +4.1 ps
(FF). All 27 own checks passed (``own_checks_11.txt``), and DR-01 passed at 8 and 20 entries.

The top's mutant check caught 26 of 30 (86.7%) and 16 of 20 control mutants (80%). Its tries
of the survivors for equivalence and for unused differences ended with code -9: the system
killed a synthesis process of 24 GB for want of memory while the check's other runs went on,
with no other run on the machine. The verdict does not rest on those tries.
