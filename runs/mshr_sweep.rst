==========================
Miss-status entries sweep
==========================

The specification accepts 8 to 20 miss-status entries per slice and plans 16. The count was set
by measurement on the frozen RTL (commit bcf646d) with MSHR_ENTRIES as the only change. For each
value, ``make mshr-sweep`` (flow/mshr_sweep.sh) ran the top's whole testbench through the sign-off
command (``--only lock,design,bench``: the twelve runs, the DR-01 forward-progress bound, the stall
cases and the sustained workload) and synthesized the slice at two threads.

1 Results
=========

The following table gives the measured figures. Reads and writes are accepted per 1,000 cycles of
the workload's window, and the latency is the worst unheld hit of that window, in cycles.

======== ============= ======= ======== ============= =========================
Entries  Slice cells   Reads   Writes   Hit latency   Failing tests
======== ============= ======= ======== ============= =========================
8        25,163        793     793      106           ordering, writeback
10       27,824        981     987      98            ordering, writeback
12       30,386        998     1000     87            ordering
14       32,647        999     1000     77            none
16       35,704        1000    1000     8             none
======== ============= ======= ======== ============= =========================

At 8 and 10 entries the writeback case stops at the bench's 5,000-cycle bound of DR-01 with
writes not yet sent, which were later found to complete after the bound (``dr01_stall.rst``), and the MC-1 case of the ordering test cannot place
its read and write one cycle apart, because the entry file is full when the case starts. At 12 the
re-wait case of the ordering test is never reached. At 14 every test passes, but the workload's
bursts of writes fill a slice's entries, hits wait for a free entry (design-review case SP-7) and
the worst hit takes 77 cycles against the specification's 9.

2 Decision
==========

16 is the smallest count at which every test passes and the workload accepts 1,000 reads and
1,000 writes per 1,000 cycles with hits within 9 cycles, so MSHR_ENTRIES stays 16 and the slice
netlist and both outlines are unchanged. The slice's 35,704 cells here come from synthesis at two
threads; the layout's netlist, synthesized at eight threads, has 35,692.
