==========
Time of CI
==========

CI runs ``.ci/run``, which installs its packages and runs ``make ci`` with an empty home. A run
in a clean clone of commit 3761151 took 28.5 minutes, against the 20 minutes that CI aims at.
The sign-off runs and the flow ran one after the other, and the top's mutant run alone took
most of that time.

1 Cause
=======

Each target of ``make ci`` was timed alone in a clean clone of commit 91e0669, in the order that
make ran them, from an empty build folder and an empty home. The following table gives the
wall time of each. Every layout and synthesis step took seconds, and the stage logs' own
timings agree with the wall times; whether the tools' cache answered any of them cannot be told
from outside, and no run of these stages at other inputs was made here.

======================================================  ==========  ====================
Target                                                  Wall, s     Share of the run
======================================================  ==========  ====================
Top, ``--only lock,design,bench,coverage``              71          3.7%
Slice, ``--only lock,design,bench,coverage``            57          3.0%
Slice, ``--only lock,design,bench,mutants``             202         10.6%
Top, ``--only lock,design,bench,mutants``               1,307       68.3%
Slice flow, kit to placed slice (7_place)               31          1.6%
Slice flow, clock tree to finished slice (8 to 11)      45          2.4%
Floorplan and scan check, and its bad case              4           0.2%
Equivalence of the placed slice netlist                 9           0.5%
Slice ``--early`` on the placed DEF                     94          4.9%
Slice views and top synthesis                           20          1.1%
Top ``--early`` on the synthesized netlist              62          3.2%
Withdrawn-macro search, its bad case, layout bad cases  12          0.6%
Whole ``make ci``                                       1,913       100%
======================================================  ==========  ====================

The top's mutant run is a build of the mutated testbench (about 9 minutes), the runs of every
mutant and the proofs of the survivors, which ran up to 15 processes at once. Everything else
together took about 10 minutes, and none of it depends on the mutant runs.

2 Fix
=====

``make ci`` now runs three lanes side by side under ``make -j 3``, each sign-off run into its
own folder: the top's mutant run, the flow, and the two bench runs followed by the slice's
mutant run. A failure in one lane lets the others run to their end, and ``make ci`` then fails.
The flow keeps its eight threads, one step at a time. Its checks of the placed slice run as soon
as the slice is placed, and the withdrawn-macro search runs last, after every database is
written.

The flow still goes on to the finished slice for the floorplan and scan check alone. Its
utilization item holds the outline's 56%, and the check reads 53.1% on the placed slice of
91e0669, which fails it. That is the only item missed there, while the globally placed and
stitched stages also miss the halos, and the globally placed stage the chains. These stages cost 45 seconds in a lane that ends 18 minutes before the top's mutants.

3 Result
========

The following table gives both runs. The after run is ``bash .ci/run`` with ``CI=true`` in a
clean clone of commit 5200f10 with an empty build folder. The apt step took 2 seconds there,
because its packages were already installed. Other sessions ran beside both runs: the load
average of the 15 cores read 4 to 21 during the before run and 5 to 24 during the after run.

=============================================  =====================  =====================
Part                                           Before (91e0669)       After (5200f10)
=============================================  =====================  =====================
Top's mutant run                               21 min 47 s            23 min 52 s
Flow                                           4 min 36 s             6 min 0 s
Bench of both levels, then slice's mutants     5 min 30 s             6 min 41 s
``make ci``                                    31 min 53 s            23 min 56 s
``.ci/run`` in all                             not run                23 min 58 s
Processor time, user and system                2 h 29 min             2 h 22 min
=============================================  =====================  =====================

Every check passed in both runs. The following table splits the top's mutant run by the
files it wrote. The other lanes ran beside its preparation and build only.

=============================================  =====================  =====================
Part of the top's mutant run                   Before                 After
=============================================  =====================  =====================
Bench and mutated netlist                      1 min 57 s             2 min 33 s
Build of the mutated testbench                 9 min 23 s             9 min 1 s
Runs of the mutants and proofs                 10 min 25 s            12 min 18 s
=============================================  =====================  =====================

The lanes were seen to fail. ``make ci SIGNOFF_OUT=/proc/no_such_folder`` in the same clone
failed each of the four sign-off runs at once, the flow lane still ran to the withdrawn-macro
search, and make ci exited with 2 without its closing line.

4 Open
======

The 20 minutes are not met on this machine. ``make ci`` now takes as long as the top's mutant
run, and that run's build and proofs are the sign-off command's own. It took 21.8 and 23.9
minutes here under other sessions' load, and no run was made on an idle machine.

At the time of this section the flow did not yet stop at the placed slice for the floorplan and
scan check, because of its utilization item. Section 6 gives the placed target that lets it stop
there.

The lanes use about six threads on average (2 h 22 min of processor time in 24 minutes), most of
them in the mutant runs, whose number of processes the sign-off command sets.

5 Release commit
================

``.ci/run`` in a clean clone of commit 06135f5 (release 1.0 with the mended own-check rules),
with an empty build folder and home, passed every check in 24 min 44 s (``make ci`` 24 min 41 s),
while the top's whole sign-off of run R1 ran beside it. The top's mutant run took 1,478 s of it.

6 Flow stopped at the placed slice
==================================

The flow's lane no longer builds the clock tree, routing and finish of the slice. The floorplan
and scan check of CI reads the placed slice (7_place) and holds its utilization to the placed
stage's planned 53.1%, within 1.5 points (Kokshetau-DTC specification, section 5.1). The
finished slice keeps its 56% in ``make slice-check-finished``, which ``make own-checks`` runs.
The equivalence proof of CI reads the netlist of the same stage, ``7_place.v``, less its scan
outputs.

``make flow-ci`` in the working tree, with the files of commit c291135, passed in 3 min 19 s,
with stages 2 to 7 redone because the slice settings had changed. Its check of the placed slice
and its bad case gave::

    PASS  utilization            53.1% of 20644 um2, 10966 um2 used (placed target 53.1% +- 1.5)
    FAIL  utilization            56.2% of 20644 um2, 11607 um2 used (placed target 53.1% +- 1.5)
    check-floorplan-bad: the check failed on every planted fault, as it must

The proof passed (exit 0). As a one-off probe, not part of CI, one AND2 of the placed netlist
was turned into an OR2, and the same proof then failed (exit 1) with a difference at
``u_lp_w0_h0.u_macro.ce_in``. ``make slice-check-finished`` then built stages 8 to 11 in 39 s
and read 56.0% (11,565 um2) against the finished 56%.

``bash .ci/run`` then ran in a clean clone of commit e8dd912 with an empty build folder and
passed every check. The build folder afterwards held the slice stages up to 7_place and none
after it. The following table gives the lanes beside the after run of section 3. A lane's time
runs from the start of ``make ci`` to the last output of the lane, which make prints when each
target ends. The load average of the 15 cores read 4.6 before the run and 10.0 after it, and
3.7 to 22.0 in the samples taken each minute during it, because other sessions ran beside it.

=============================================  =====================  =====================
Part                                           5200f10 (section 3)    e8dd912
=============================================  =====================  =====================
Top's mutant run                               23 min 52 s            20 min 34 s
Flow                                           6 min 0 s              4 min 24 s
Bench of both levels, then slice's mutants     6 min 41 s             5 min 46 s
``make ci``                                    23 min 56 s            20 min 34 s
``.ci/run`` in all                             23 min 58 s            20 min 36 s
Processor time, user and system                2 h 22 min             2 h 17 min
=============================================  =====================  =====================

The flow lane is not the longest one, so stopping at the placed slice does not shorten
``make ci``. The top's mutant run still sets its length (its mutants item took 1,229 s here,
against 1,478 s on the release commit), and the 20 minutes are missed by 36 s. The difference
from the earlier runs comes from that run under another load, not from the flow.

7 Equivalence proof shown to fail
=================================

``make check-slice-equiv-bad`` runs the proof of ``make slice-equiv`` on a copy of the placed
slice netlist (``7_place.v``) in which the AND2 on the D pin of the flop behind rs_read_valid
(instance ``_62781_``, the gate that clears the register in reset) is given an OR2 master. It
passes only if the proof exits with 1, gives its verdict of a difference and names
rs_read_valid as an output that differs. ``make own-checks-bad`` runs it, and CI does not.

Both targets ran one after the other in the working tree at commit dc1e41e, in the build
folder ``/var/cache/dtc-build-eqbad``. Its placed slice was rebuilt there from run R1's
synthesis by an earlier ``make slice-equiv`` at commit 0ce81c0, which redid stages 2 to 7
because the slice settings changed after the release, and whose proof also passed. The
following table gives both outcomes.

=============================  ===========================  =======  ==========================
Netlist                        Proof                        Wall, s  Target
=============================  ===========================  =======  ==========================
``7_place.v``                  equal, exit 0                12       ``slice-equiv`` passed
Copy with ``_62781_`` an OR2   differs at rs_read_valid,    120      ``check-slice-equiv-bad``
                               exit 1                                passed
=============================  ===========================  =======  ==========================

The bad case printed::

    and_to_or: _62781_ on D of \u_egress.rs_read_valid$_SDFF_PP0_ behind rs_read_valid is now OR2x2_ASAP7_75t_R, was AND2x2_ASAP7_75t_R
    check-slice-equiv-bad: the proof failed at rs_read_valid, as it must

The rule was then seen to fail on three wrong outcomes, each a one-off run at commit b7f8908
into its own folder under ``build/tests/slice_equiv_probe``, with a planting script outside
the repository given as ``EQUIV_CASE``. With the proof's wall-time budget cut to 15 s, the
proof gave no answer (exit 2) and the rule failed with ``the proof gave 2, not 1``. With the
netlist copied unchanged, the proof passed and the rule failed with ``the proof gave 0, not
1``. With the OR2 planted behind rs_ready instead, the proof named rs_ready and the rule failed
with ``the proof failed, but not at rs_read_valid``.

A fourth run planted both gates, behind rs_read_valid and behind rs_ready. The proof named
rs_read_valid and no other output, so it reports its first differing output alone, and the
case cannot show that the planted gate is the only difference.

The proof's own diagnosis of the difference did not point at the planted gate. In every failing
run it listed the macro pins of ``u_lp_w0_h0`` (write enable and chip enable first) among
6,130 differing points, and its suspects were cells on the path to those pins. Only the named
output identified the fault. The difference at ``u_lp_w0_h0.u_macro.ce_in`` that section 6
gives for its one-off probe may have come from that list rather than from the output named.

Not run here: ``make own-checks-bad`` as a whole and ``make ci``. The case was run on the placed
slice of this build only, and the instance name ``_62781_`` holds for this synthesis, while the
script finds the gate from the output port on any netlist.

8 Idle machine
==============

``bash .ci/run`` in a clean clone of commit 1e2f3f2, with an empty build folder and home, on a
machine with nothing else running (load average 0.02 at the start), passed every check in
18 min 42 s (``make ci`` 18 min 40 s). This meets the 20-minute aim. The run with other work
beside it (section 6) took 20 min 36 s, so CI stays near its aim and is sensitive to load.

9 Known weaknesses of the CI checks
===================================

- The placed utilization target (53.1%) is the finished target less run R1's own growth after
  placement, so R1's placed stage meets it by construction. It is not an independent forecast,
  and its tolerance of 1.5 points is taken over from the finished target.
- The floorplan check's bad case fails on the planted area at the placed target. No bad input
  exercises the finished target, although R1's placed slice read against it (53.1% against 56%)
  did fail.
- In the same bad case, the macro turned in column A already puts 967 cells in the halos, with or
  without the planted inverter, so the case does not show the planted halo cell caught on its
  own.
- A passing equivalence proof leaves registers unpaired and lets the reference start in any
  state. It checks no clock-domain crossing.

10 With sign-off runs beside it
===============================

``.ci/run`` passed every check in a clean clone of commit 75f7b9d in 21 min 34 s for make ci
(21 min 38 s in all). Two timing runs of the top's sign-off command and a layout build of the
top ran beside it for most of that time, so it is a figure under load, over the 20-minute aim.
A second run, in a clean clone of commit 09c5df3 (the flow as it now stands), passed every check
in 24 min 26 s for make ci (24 min 28 s in all), beside a layout build of both levels and the
whole sign-off runs of both. The 20-minute aim was not measured on an idle machine for these
commits.

11 Release 1.2, on an idle machine
==================================

``.ci/run`` passed every check in a clean clone of commit f19438f (release 1.2's records and
README on main, with the change of run E1) in 20 min 46 s for make ci (20 min 48 s in all), with
nothing else running. That is 46 s over the 20-minute aim. The top's mutant run
(``signoff run --only lock,design,bench,mutants``) took 1,242 s of it for its mutants alone and
sets the length. The same run started once more alone, with ``-j 12``, took 20 min 47 s, its
mutants 1,243 s: the machine's load stayed near two cores for most of the mutant phase and rose
to about eleven only for part of it, so more cores do not shorten it. The aim is not met, and no
change to the top's mutant run was made, since its draw and its bench are the sign-off
command's.

12 Release 1.3, on an idle machine
==================================

``.ci/run`` passed every check in a clean clone of commit fc29307 (release 1.3's records on
main) in 21 min 22 s for make ci (21 min 26 s in all), with nothing else running. That is
1 min 22 s over the 20-minute aim, and 36 s longer than at release 1.2. The top's mutant run
took 1,278 s for its mutants (1,242 s at release 1.2), after a bench check of 70 s, and still
sets the length. Its twelve runs now hold the start-bound case and the replay-bound case in every
slice. The short lane gained ``make bench-entries`` (50 and 51 s of bench at 8 and 20 entries),
which ends well before the top's mutants. The aim is not met. The cases were kept, because
they answer survivors of the top's draw, and the mutant run's draw and method are the sign-off
command's.

13 The top's mutant run at release 1.3
======================================

The top's mutant run sets the length of ``make ci``, so its parts and settings were looked at.
Both runs below were started by hand, one after the other, in a worktree of commit 91c1df8,
whose RTL, bench and sign-off configuration are those of release 1.3. Each ran with ``-j 6``
into its own folder, while other sessions' layout runs shared the machine.

13.1 What the lane repeats
--------------------------

The lane ran ``--only lock,design,bench,mutants``. The short lane's ``bench-top`` already runs
the design and bench checks on the same configuration. The mutant check also builds its own
bench on the RTL as Yosys reads it, and runs each of the twelve bench runs twice with no mutant
on before it runs any mutant. The sign-off command accepts ``--only mutants``, and a run started
with it went straight to the mutant check's RTL read before it was stopped. It also accepts
``--only lock,mutants``, whose run passed with the same draw, verdicts and six survivors as the
run of the old lane.

13.2 Where the time goes
------------------------

The following table gives both runs. The parts are taken from the times of the files that the
mutant check wrote, counted from the start of the run. Load is the one-minute load average of
the 15 cores, read when the run started and then once a minute.

=============================================  =====================  =====================
Part                                           lock,design,bench,     lock,mutants
                                               mutants
=============================================  =====================  =====================
RTL read of the mutant check                   7 to 42 s              5 to 42 s
Compile of the mutated bench starts            125 s                  118 s
Compile of the mutated bench                   523 s                  498 s
Runs with no mutant on end                     666 s                  633 s
Runs of the mutants                            688 to 1,303 s         654 to 1,271 s
Last proof ends                                1,506 s                1,474 s
Mutants check, as the report gives it          1,526 s                1,493 s
Whole run                                      25 min 28 s            24 min 58 s
Processor time, user and system                1 h 31 min             1 h 28 min
Load at the start                              2.7                    7.7
Load during the run                            2.7 to 12.0            2.4 to 16.9
=============================================  =====================  =====================

The design and bench checks ran beside the first two minutes of the mutant check, and delayed
the start of its compile by 7 s. The compile is C++ of the mutated bench. Four compiler
processes run for its first half minute, and then one alone for about eight minutes, whatever
``-j`` is given, because the sign-off command sets the bench's four output groups and its
``make -j 4``. The other 25 s of the difference arose in that one process under other
sessions' load, and do not come from the change. In samples every 15 s, the runs of the
mutants and the proofs kept all six processes busy for their ten minutes, so this part
shortens with more cores.

13.3 Cores and lanes
--------------------

``make ci`` gives the top's mutant run no ``-j``, so it takes every core. The flow lane and the
short lane ended after 4 min 24 s and 5 min 46 s in section 6, and the short lane has since
gained about two minutes of ``make bench-entries``. Both end before the mutant run's compile,
which ends at about ten minutes, so the mutant runs and proofs have the machine to themselves. At ``-j 6`` the mutants
check took 1,493 and 1,526 s here, against 1,278 s with every core in section 12, so a lower
``-j`` would lengthen the lane, and it stays as it is. The three lanes start together under
``make -j 3``, with the top's mutants listed first, and no lane waits on another, so their order
has nothing to give.

During its first minutes the compile shares the machine with the flow's eight threads and the
short lane's sign-off runs, which have no ``-j`` either. Whether pinning those runs would keep
a core free for the compile, and shorten it, was not measured, because a whole ``make ci``
takes more than the six cores that this work could use.

13.4 Change kept
----------------

``make mutants-top`` now runs ``--only lock,mutants``. Every check of ``make ci`` still runs,
since the top's design and bench checks run in ``bench-top``, and the mutant check runs the
bench once more with no mutant on. The lane gains 7 s before its compile and about 3.4 minutes
of processor time (206 s). The slice's mutant run repeats its bench check in the same way, but
it ends in the short lane long before the top's mutants, so it was left as it is.

13.5 Open
---------

The 20-minute aim is still missed. The lane is the sign-off command's own compile, about eight
and a half minutes in one process, and its mutant runs and proofs, and nothing that make sets
shortens it by more than seconds. ``.ci/run`` was not run with this change. The RTL read that
opens the lane crashed once in a whole sign-off of release 1.3, and once more in 96 reads of
the same script here, so about one run of the lane in fifty can fail there. The record "Crash
in the top's mutant check" gives those reads and lists each later run of the check with
whether it crashed.

14 Release 1.5 candidate
========================

``.ci/run`` in a clean clone of commit a98142a with an empty build folder passed every check in
33 min 42 s (33 min 36 s for ``make ci``). The machine was not idle: the top's sign-off of run
R6 (its routing check, 4 threads, and its mutant proofs) ran beside it for about its first 26
minutes, so the figure does not measure CI on its own. The top's mutant check took 2,009 s of
it, against 1,694 s in the ``make ci`` of commit be81356 on a machine loaded by layout runs,
which failed that check at 80% before the cases of ``release15_layout.rst``, section 6, were
added. The bench's runs now take 76 to 87 s in all at each level in the sign-off's simulator
(test=workload's 40 seeds the longest), over the 40 s that the sign-off command advises, and
the mutant and gate-level checks repeat them. The top's mutant check of this run did not crash
in its RTL read.

15 Release 1.5 candidate, with nothing else running
===================================================

``.ci/run`` in a clean clone of commit 551ee79 passed every check in 36 min 15 s (36 min 9 s
for ``make ci``), started after run R7's release bars had ended, with no other run on the
machine. It is 16 minutes over the 20-minute aim. The bench's runs over the workload's 40
seeds, which every mutant run repeats, were not timed apart in this run.

16 Release 1.5 with the three later mends
=========================================

``.ci/run`` in a clean clone of commit e9bc345 passed every check in 45 min 36 s (45 min 32 s
for ``make ci``). The slice's release bars on run R10's build ran beside it for its whole
length, so the figure does not measure CI on its own. It was not timed with nothing else
running.

17 Release 1.7
==============

``.ci/run`` in a clean clone of commit 14bdde7 (release 1.7's tests, with part of its records)
passed every check in 29 min 2 s (28 min 55 s for ``make ci``), started after run R17 had
ended, with no other run on the machine. It is 9 minutes over the 20-minute aim. The bench's
runs take about 124 to 127 s at each level in the sign-off's simulator (R17), and the mutant
and gate-level checks repeat them.
