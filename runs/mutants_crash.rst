===========================================
Crash in the top's mutant check
===========================================

Before it draws any mutant, the sign-off command's mutant check reads the top's RTL with a
Yosys script of its own (``read_slang.ys`` in the check's folder, with ``read_slang.log``
beside it). The script reads the sources with read_slang, then runs proc, flatten, opt_expr,
opt_clean, opt_reduce and wreduce, and writes the design as JSON. The mutants are drawn from
that JSON. In one run of release 1.3 this read crashed, and the check failed.

1 The failed run
================

A second ``make signoff`` of release 1.3 ran from a clean clone of commit 6042953, with its
build folder linked to an empty one. It ended with SIGNOFF FAIL at the top, with 28 checks
passing. The mutant check gave the following lines::

    ERROR mutants      0 of 1 items passed, 75 s
            error run: Yosys cannot read the RTL: malloc(): unaligned tcache chunk detected; see .../mutants/read_slang.log

The log ended at ``7. Executing OPT_CLEAN pass``, right after the FLATTEN and OPT_EXPR passes
on dtc_top. That run's folder is no longer on this machine, so its ``read_slang.log`` is not
kept, and the lines above are the ones reported from the run.

2 Diagnosis
===========

The same Yosys script was then run by hand nine times on that checkout, and every run passed.
``signoff run signoff/dtc_top.toml --only lock,design,bench,mutants`` on the same build then
passed, with mutants 2 of 2 in 1,233 s and the survivors of run R4. Nothing was changed between
the failed run and these runs.

The message comes from the C library's heap check, which aborted the reader in the middle of
one of its own passes. A fault of the sources would fail every read at the same step, with a
message of the reader. The crash is therefore a fault of the sign-off command's RTL reader.
Section 4 brought it back once in 96 reads.

3 Handling
==========

A run in which the reader crashes is a failed run. make neither repeats the check nor leaves it
out, so a crash in CI fails ``make ci`` and a crash in ``make signoff`` fails the sign-off.
Each later run of the top's mutant check is added to the table of section 5, with whether its
reader crashed. The pending list holds no row for the crash, because the check passes in
every run whose reader does not crash.

4 Reproduction
==============

The script of the mutant check was taken from the folder of the first run of this work (the
old lane of section 5, ``read_slang.ys``) and run again from the worktree's root, as its
``read_slang.log.cmd`` gives, with the JSON written to a scratch folder. Each read takes 35 to
54 s and up to 1.2 GB, so four ran at a time, beside other sessions' layout runs. Load is the
one-minute load average of the 15 cores when each read started. One batch ran with freed and
new heap memory filled with a pattern (``MALLOC_PERTURB_=165``), which makes a read of freed
memory more likely to fail at once. The following table gives the batches.

=====  =====  ====================================  ===========  ===========  =========
Batch  Reads  Heap                                  Load         Wall, s      Crashed
=====  =====  ====================================  ===========  ===========  =========
1      48     as the check runs it                  2.5 to 12.0  45 to 54     0
2      16     ``MALLOC_PERTURB_=165``               6.6 to 8.7   35 to 44     0
3      32     as the check runs it                  6.9 to 8.5   25 to 48     1
=====  =====  ====================================  ===========  ===========  =========

Read 79 of batch 3 crashed. It ended after 25 s with exit 139 (a segmentation fault), at the
same line as the failed run::

    6. Executing OPT_EXPR pass (perform const folding).
    Optimizing module dtc_top.
    <suppressed ~43508 debug messages>

    7. Executing OPT_CLEAN pass (remove unused cells and wires).

The kernel logged the fault in a thread of the reader, at an address 8 bytes below that
thread's stack pointer (``segfault at 7f750dffcff8 ... sp 00007f750dffd000 error 6``), which
is how a thread that has run out of stack fails. The read started at a load of 7.3, beside
three other reads. Its log is kept in this work's build folder (``repro/run_79``). The other
95 reads reached the JSON backend and exited with 0, and their logs are equal line for line
once the folder names and timings are taken out.

This build of Yosys takes its number of threads from the machine's cores, and in samples taken
during the optimization passes after the flatten a read ran up to 15 threads. Both crashes came
at the start of OPT_CLEAN on the flattened dtc_top, one as a heap abort and one as a fault in a
thread, on sources that the same script reads cleanly in every other run. That points at the
reader's threaded clean-up and not at the design, but the cause was not found here, and the
sign-off command, not the project, starts the reader and sets its threads.

Counting the nine reads by hand, the reads of the runs in section 5 and these 96, two crashes
have been seen in 109 reads of this script on these sources, about one in fifty. A whole
``make signoff`` or ``make ci`` reads the top's RTL once in its mutant check, so at that rate
about one run in fifty will fail there for no fault of the design.

5 Runs of the top's mutant check
================================

The following table lists the runs of the top's mutant check since the crash. A row gives the
command, the sources, the time of the mutants check as the report gives it and whether the RTL
reader crashed.

=====================================  ========================  ==================  ========
Run                                    Command                   Mutants check       Crashed
=====================================  ========================  ==================  ========
Second ``make signoff`` of release     whole sign-off            ERROR, 75 s         yes
1.3, clean clone of 6042953
The same build, again                  ``--only lock,design,``   PASS, 1,233 s       no
                                       ``bench,mutants``
Old CI lane by hand, 91c1df8           ``--only lock,design,``   PASS, 1,526 s       no
                                       ``bench,mutants -j 6``
New CI lane by hand, 91c1df8           ``--only lock,mutants``   PASS, 1,493 s       no
                                       ``-j 6``
R5, ``make signoff`` of release 1.4,   whole sign-off            PASS, 2,162 s       no
clean clone of cb13a43
R5, release bars of the top            ``--release``             PASS, 2,055 s       no
=====================================  ========================  ==================  ========

The two runs on commit 91c1df8 are those of the record "Time of CI", section 13, whose RTL,
bench and configuration are release 1.3's. A run with ``--only mutants`` was also started there
and stopped by hand during its RTL read, 25 s in, so it is not counted.
