====================
Kokshetau-DTC runs
====================

1 Table of runs
===============

The following table lists the slice's layout runs that decided something. The top's runs T1
to T8 have their own table in ``top_runs.rst``. Run R1 is the make signoff of release 1.0 from a
clean checkout, which rebuilt S7 and T7 byte for byte, run R2 that of release 1.1, which
rebuilt S7 and T8 byte for byte, and run R3 that of release 1.2 (commit 0027db4), which rebuilt S7
and M4's top (``top_hold.rst``, section 10) byte for byte. Run R4 is the make signoff of release
1.3 (commit 6042953), which rebuilt S7 and P1's top byte for byte, and run R5 that of release 1.4
(commit cb13a43), which rebuilt K2 and K7's top (``clock_trees.rst``) byte for byte. Run R6 is the
make signoff of the release 1.5 candidate (commit b348b69), whose slice is N7's byte for byte;
the trial runs N0 to N7 of that release are in ``release15_layout.rst``. Run R7 is the make
signoff of commit e24ee79, with the top's grid G9 (``top_grid.rst``, section 11), whose slice
is R6's byte for byte. Runs R8 and R9 are make signoff runs of release 1.5's RTL with the three later mends, stopped after the layout and after the own checks (``release15_layout.rst``, section 8), and run R10 is the make signoff of commit 9b834a9, whose slice and top are R9's trial's byte for byte. Runs R11 to R14 are the make signoff runs of release 1.6 (``release16_layout.rst``): R11 to R13 were stopped once their layouts or a trial showed a fault, and R14 is the make signoff of commit b10585a, whose slice is the trial of 8027edb byte for byte. Runs R15 to R17 are the make signoff runs of release 1.7 (``release17_layout.rst``): R15 stopped in the slice's global route, R16 was stopped after both layouts to take the testbench of 39ce255, and R17 is the make signoff of commit 39ce255, whose slice and top are R16's byte for byte. Release 1.3's first attempt (R4a)
ended when the system stopped the top's sign-off for want of memory, because the slice's
release bars were started beside it, and R4 was then run again from a new clone with an empty
build folder. Setup and hold are the worst slack of the func mode at the stage's own report (setup at
SS, hold at FF for the sign-off rows). Overflow counts gcell edges over the adjusted capacity
at global route, and DRC counts the router's markers after detailed routing. Area is the die,
with the utilization the flow's legalizer or the own utilization check reports.

+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| Run | Sources                   | Stage     | WNS ps  | TNS ps    | Hold ps    | Overflow | DRC  | Area                   |
+=====+===========================+===========+=========+===========+============+==========+======+========================+
| S3  | slice RTL of e0b4a5b      | sign-off  | +61.4   | 0         | +8.5       | 0        | 0    | 21,649.6 um2, 56.5%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| S4  | slice RTL of 1b8ed6c,     | place     | +65.8   | 0         | +3.5       |          |      | 54.4%                  |
|     | outline from the netlist  +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | cts       | +45.7   | 0         | +10.0      |          |      | 57.0%                  |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | route     | +68.3   | 0         | +7.4       | 0        | 0    |                        |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | sign-off  | +84.0   | 0         | +6.2       | 0        | 0    | 21,419.6 um2, 57.5%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| S5  | frozen slice RTL          | place     | +61.2   | 0         | +3.6       |          |      |                        |
|     | (968177d), outline from   +-----------+---------+-----------+------------+----------+------+------------------------+
|     | the netlist               | route     | +45.2   | 0         | +7.0       | 0        | 0    | 20,181 um2 core, 57.3% |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| S6  | frozen RTL, frozen        | place     | +65.9   | 0         | +3.4       |          |      | 54.5%                  |
|     | outline, strips from      +-----------+---------+-----------+------------+----------+------+------------------------+
|     | assumed row ends          | route     | fails   |           |            | 3        |      |                        |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| S7  | frozen RTL and outline,   | place     | +56.0   | 0         | +2.2       |          |      | 54.5%                  |
|     | seam keep-out (ee7bda1)   +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | cts       | +44.0   | 0         | +10.0      |          |      | 55.6%                  |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | route     | +35.6   | 0         | +9.4       | 0        | 0    | 21,904.4 um2, 56.0%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | sign-off  | +44.8   | 0         | +7.2       | 0        | 0    | 21,904.4 um2, 56.0%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| K2  | frozen RTL and outline,   | place     | +56.0   | 0         | +2.2       |          |      | 54.5%                  |
|     | LVT clock tree, clock     +-----------+---------+-----------+------------+----------+------+------------------------+
|     | gates at their registers  | cts       | +45.3   | 0         | +10.0      |          |      |                        |
|     | (60efd0d); R5 the same    +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | route     | +38.6   | 0         | +8.9       | 0        | 0    | 21,904.4 um2, 55.0%    |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | sign-off  | +51.0   | 0         | +8.0       | 0        | 0    | 21,904.4 um2, 55.0%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| N7  | release 1.5 candidate's   | place     | +67.8   | 0         | +4.1       |          |      | 53.9%                  |
|     | RTL, routed hold repair   +-----------+---------+-----------+------------+----------+------+------------------------+
|     | (cd72ce7); R6, R7 the same| cts       | +3.1    | 0         | +10.0      |          |      |                        |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | route     | +34.1   | 0         | +9.2       | 0        | 0    | 21,904.4 um2, 55.8%    |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | sign-off  | +47.2   | 0         | +8.0       | 0        | 0    | 21,904.4 um2, 55.8%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| R15 | release 1.7 RTL (96159ca),| route     | fails   |           |            | 1        |      |                        |
|     | seam keep-out 6 x 12 um   |           |         |           |            |          |      |                        |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+
| R17 | release 1.7 (39ce255),    | place     | +50.9   | 0         | +2.9       |          |      | 61.4%                  |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     | seam keep-out 10 x 24 um; | cts       | +28.5   | 0         | +9.9       |          |      |                        |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     | R16 the same              | route     | +24.2   | 0         | +9.2       | 0        | 0    | 63.6%                  |
|     |                           +-----------+---------+-----------+------------+----------+------+------------------------+
|     |                           | sign-off  | +29.3   | 0         | +8.5       | 0        | 0    | 21,904.4 um2, 63.6%    |
+-----+---------------------------+-----------+---------+-----------+------------+----------+------+------------------------+

2 Records
=========

The following records hold the report lines, the diagnosis and the fix of each deciding run.

+----------------------------------+-------------------------------------------------------------+
| Record                           | Run                                                         |
+==================================+=============================================================+
| ``slice_signoff_1.txt`` to       | whole sign-offs of the first three slice layouts            |
| ``slice_signoff_3.txt``          |                                                             |
+----------------------------------+-------------------------------------------------------------+
| ``slice_timing_1.txt``,          | timing and power runs between the first layouts             |
| ``slice_power_1.txt``            |                                                             |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_4.txt``          | S4, whole sign-off with the slice's own arrival order       |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_5.txt``          | S7, whole sign-off of the frozen slice: SIGNOFF PASS        |
+----------------------------------+-------------------------------------------------------------+
| ``slice_outline.rst``            | S5 to S7, the frozen outline and its two layout faults      |
+----------------------------------+-------------------------------------------------------------+
| ``workload.rst``                 | the sustained workload from 112 to 8 cycles                 |
+----------------------------------+-------------------------------------------------------------+
| ``top_runs.rst``                 | T1 to T7, the top's layout runs, with their own table       |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_1.txt``            | T6, whole sign-off of the top                               |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_1.txt``             | the own checks of both levels on S7 and T6                  |
+----------------------------------+-------------------------------------------------------------+
| ``slice_views.rst``              | V1 and V2, the slice's Liberty views against flat timing    |
+----------------------------------+-------------------------------------------------------------+
| ``top_spine.rst``                | TS1, the spine route check at the APB's exit (DR-09)        |
+----------------------------------+-------------------------------------------------------------+
| ``workload_top.rst``             | the sustained workload on the RTL and on the routed         |
|                                  | netlists of T6 and S7, with histogram and slices            |
+----------------------------------+-------------------------------------------------------------+
| ``withdrawn_shape.txt``          | the withdrawn-macro search of S7, T6 and the kit copy, and  |
|                                  | its bad case                                                |
+----------------------------------+-------------------------------------------------------------+
| ``top_grid.rst``                 | G1 to G3, the top's grid rebuilt for drc and IR drop        |
+----------------------------------+-------------------------------------------------------------+
| ``top_equiv.rst``                | the slices' scan order in the top's RTL, equiv and rtl      |
+----------------------------------+-------------------------------------------------------------+
| ``top_hold.rst``                 | the top's hold buffers by class, extracted wires, scan order|
|                                  | (S0, S1), the release 1.1 census (C1), recovery and the     |
|                                  | routed margin (M1 to M4), extraction (X1), the ECO on       |
|                                  | OpenROAD's extraction (E1)                                  |
+----------------------------------+-------------------------------------------------------------+
| ``top_slack_m4.txt``             | M4, sign-off's slack check alone on the top of main         |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_8.txt``          | the slice's whole sign-off on main after release 1.1:       |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``mshr_sweep.rst``               | MSHR_ENTRIES 8 to 16 on the frozen RTL                      |
+----------------------------------+-------------------------------------------------------------+
| ``ci_time.rst``                  | the time of CI before and after its three lanes, with the   |
|                                  | flow stopped at the placed slice, and the slice's proof     |
|                                  | shown to fail on a planted gate                             |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_6.txt``          | R1, the slice's whole sign-off in the release run           |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_2.txt``            | R1, the top's whole sign-off in the release run (T7)        |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_2.txt``             | R1, the own checks of the release run                       |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_1.txt``          | R1, the slice's release bars: SIGNOFF PASS                  |
+----------------------------------+-------------------------------------------------------------+
| ``top_abstract.rst``             | L1, the top's abstract with every M9 supply strap as a pin, |
|                                  | and L2, the slice's with its M6 obstruction cut back from   |
|                                  | the supply pins                                             |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_7.txt``          | R2, the slice's whole sign-off in the release 1.1 run       |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_3.txt``            | R2, the top's whole sign-off in the release 1.1 run (T8):   |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_3.txt``             | R2, the own checks of the release 1.1 run: all 24 pass      |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_2.txt``          | R2, the slice's release bars: SIGNOFF PASS                  |
+----------------------------------+-------------------------------------------------------------+
| ``top_release_1.txt``            | R2, the top's release bars: SIGNOFF PASS                    |
+----------------------------------+-------------------------------------------------------------+
| ``top_extraction_m4.txt``        | X1, the router's extraction of M4's top against sign-off's  |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_9.txt``          | R3, the slice's whole sign-off in the release 1.2 run:      |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_4.txt``            | R3, the top's whole sign-off in the release 1.2 run:        |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_4.txt``             | R3, the own checks of the release 1.2 run: all 26 pass      |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_3.txt``          | R3, the slice's release bars: SIGNOFF PASS                  |
+----------------------------------+-------------------------------------------------------------+
| ``top_release_2.txt``            | R3, the top's release bars: SIGNOFF PASS                    |
+----------------------------------+-------------------------------------------------------------+
| ``top_slack_e1.txt``             | E1, sign-off's slack check alone on the top with the ECO    |
|                                  | on OpenROAD's extraction (after release 1.2)                |
+----------------------------------+-------------------------------------------------------------+
| ``dr01_stall.rst``               | D1 and D2, the DR-01 phase of test=writeback at 8 to 20     |
|                                  | entries: late, not deadlocked, and its bound. B1, M1 and    |
|                                  | B2, the case at 8 and 20 entries as standing runs           |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_p1.txt``           | P1, the top's whole sign-off with the ECO of run E1, before |
|                                  | release 1.3: SIGNOFF PASS, 30 checks                        |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_10.txt``         | R4, the slice's whole sign-off in the release 1.3 run:      |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_5.txt``            | R4, the top's whole sign-off in the release 1.3 run:        |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_5.txt``             | R4, the own checks and the runs of DR-01 at 8 and 20        |
|                                  | entries of the release 1.3 run: all pass                    |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_4.txt``          | R4, the slice's release bars: SIGNOFF PASS                  |
+----------------------------------+-------------------------------------------------------------+
| ``top_release_3.txt``            | R4, the top's release bars: SIGNOFF PASS                    |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_11.txt``         | R5, the slice's whole sign-off in the release 1.4 run:      |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_6.txt``            | R5, the top's whole sign-off in the release 1.4 run:        |
|                                  | SIGNOFF PASS                                                |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_6.txt``             | R5, the own checks and the runs of DR-01 at 8 and 20        |
|                                  | entries: all pass                                           |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_5.txt``          | R5, the slice's release bars: SIGNOFF PASS                  |
+----------------------------------+-------------------------------------------------------------+
| ``top_release_4.txt``            | R5, the top's release bars: SIGNOFF PASS                    |
+----------------------------------+-------------------------------------------------------------+
| ``hold_census_r5.txt``           | R5, make hold-census: hold buffers by class, clock trees,   |
|                                  | latency and clock power of both levels                      |
+----------------------------------+-------------------------------------------------------------+
| ``clock_trees.rst``              | K1 to K7, the trees of LVT buffers at both levels, the      |
|                                  | clock gates and the port registers' leads                   |
+----------------------------------+-------------------------------------------------------------+
| ``mutants_crash.rst``            | the RTL reader of the top's mutant check crashing, and      |
|                                  | every later run of that check                               |
+----------------------------------+-------------------------------------------------------------+
| ``clock_baseline.rst``           | B0, the clock trees of both levels on R4's build: latency,  |
|                                  | trees, wire, capacitance and clock power at TT              |
+----------------------------------+-------------------------------------------------------------+
| ``flat_setup_trace.rst``         | F1, flat setup from +41.2 to +29.8 ps between releases 1.2  |
|                                  | and 1.3: the liberty session's figure, and three ECO resizes|
+----------------------------------+-------------------------------------------------------------+
| ``release15_layout.rst``         | N0 to N7, R6 to R10, the layout of the mended RTL: global   |
|                                  | route hot spots, the walk chain's counts, the routed        |
|                                  | slice's hold, the top's RTL check, the new cases on release |
|                                  | 1.4 and on 3b4f184, the top's mutant survivors, the top's   |
|                                  | drop, the spine route check, the instance plan and the      |
|                                  | ECO's hold margin                                           |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_12.txt``         | R6, the slice's whole sign-off: SIGNOFF PASS                |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_7.txt``            | R6, the top's whole sign-off: fails its static IR drop      |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_7.txt``             | R6, the own checks; three failed on faults of the checks,   |
|                                  | passed again with the mended checks on R6's build           |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_13.txt``         | R7, the slice's whole sign-off: SIGNOFF PASS                |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_8.txt``            | R7, the top's whole sign-off: SIGNOFF PASS                  |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_8.txt``             | R7, the own checks: 26 of 27 pass, the spine route check    |
|                                  | fails by one track                                          |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_6.txt``,         | R7, the release bars of both levels: SIGNOFF PASS           |
| ``top_release_5.txt``            |                                                             |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_14.txt``         | R10, the slice's whole sign-off: SIGNOFF PASS               |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_9.txt``            | R10, the top's whole sign-off: SIGNOFF PASS                 |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_9.txt``             | R10, the own checks: all 27 pass                            |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_7.txt``          | R10, the slice's release bars: SIGNOFF PASS                 |
+----------------------------------+-------------------------------------------------------------+
| ``top_release_6.txt``            | R10, the top's release bars: SIGNOFF PASS                   |
+----------------------------------+-------------------------------------------------------------+
| ``release16_layout.rst``         | R11 to R14, the layout of release 1.6: the spine with two   |
|                                  | late places, the reserve tracks of the top's global route,  |
|                                  | the slice's utilization, and run R14                        |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_15.txt``         | R14, the slice's whole sign-off: SIGNOFF PASS               |
+----------------------------------+-------------------------------------------------------------+
| ``top_signoff_10.txt``           | R14, the top's whole sign-off: SIGNOFF PASS                 |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_10.txt``            | R14, the own checks: 24 of 27 pass; the three others failed |
|                                  | on faults of the checks and pass on R14's build with the    |
|                                  | mended checks                                               |
+----------------------------------+-------------------------------------------------------------+
| ``release17_layout.rst``         | R15 to R17, the layout of release 1.7: the slice's seam     |
|                                  | keep-out and run R17                                        |
+----------------------------------+-------------------------------------------------------------+
| ``slice_signoff_16.txt``         | R17, the slice's whole sign-off: SIGNOFF PASS               |
+----------------------------------+-------------------------------------------------------------+
| ``slice_release_9.txt``          | R17, the slice's release bars: SIGNOFF PASS                 |
+----------------------------------+-------------------------------------------------------------+
| ``top_release_7.txt``            | R17, the top's release bars, in place of its whole          |
|                                  | sign-off: SIGNOFF PASS                                      |
+----------------------------------+-------------------------------------------------------------+
| ``own_checks_11.txt``            | R17, the own checks: all 27 pass                            |
+----------------------------------+-------------------------------------------------------------+

``signoff.csv`` holds the main figures of the last recorded whole sign-off of each level, run R17's for the slice and run R14's for the top, whose R17 run was its release bars, written by
the sign-off command with ``--record``.
