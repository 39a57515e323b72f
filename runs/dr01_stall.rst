=====================================
DR-01 stall at 8 and 10 entries
=====================================

The last phase of test=writeback is the bench's case for design-review finding DR-01. Sets 0 to
15 of slice 0 are first filled with dirty lines (tags 4 to 7). The walk responder's latency is
then set to 150 to 250 cycles, and 64 writes (tags 8 to 11) and 16 reads (tags 12 to 15) that
all miss in slice 0 are offered, so every install evicts. The bench then waits up to 5,000
cycles for the block to go idle. The sweep of the entry count (``mshr_sweep.rst``) saw this
wait fail at 8 and 10 entries. This record tells whether the wait would ever end.

Every run here uses the sources of commit 336573a, whose RTL last changed at 522ad47, with
``localparam int MSHR_ENTRIES`` in ``rtl/dtc_pkg.sv`` as the only RTL change. Every simulation is
the Verilator 5.046 build of the sign-off bench, seed 1 unless a table says otherwise.

1 Runs
======

Two sets of runs were made. The following table lists them.

====  ======================  ===========================================================
Run   Entries                 What ran
====  ======================  ===========================================================
D1    8, 10, 16, 20           ``signoff run signoff/dtc_top.toml --only lock,design,bench``
                              on a copy of the sources per count (the twelve bench runs)
D2    8, 10, 12, 14, 16, 20   ``make dr01-stall``: a copy per count with the bench edits of
                              ``tests/cases/dr01_stall/diagnosis.patch`` and the slice-0
                              trace ``dr01_trace.sv``, running +test=writeback alone
                              (``flow/dr01_stall.sh``)
====  ======================  ===========================================================

The patch only adds plusargs, whose defaults give the committed bench's phase: the wait's bound
(``+dr01_bound``, 5,000), the walk latency (``+dr01_lat_min``, ``+dr01_lat_max``, 150 and 250)
and the number of writes and reads (``+dr01_writes``, ``+dr01_reads``, 64 and 16). The
writeback watchdog is raised by as much as the bound. The trace reads the design by
hierarchical names and is never part of the committed bench. With the committed bound, D2
fails at 8 and 10 entries in the same cycles and with the same lines as D1, and it gives the
same phase time as D1 at 16 and 20 entries (3,203 and 2,717 cycles), so the diagnosis copy
runs cycle for cycle as the sign-off bench.

2 The failing wait
==================

D1 reproduces the sweep. At 8 and 10 entries test=writeback and test=ordering fail, and the
workload gives 793 reads and writes with a worst hit of 106 cycles (8 entries) and 981 reads,
987 writes and 98 cycles (10 entries), the sweep's figures. At 16 entries all sixteen items
pass. The wait that fails is ``wait_idle(5000, "writeback deadlock")`` at the end of the phase,
which started at cycle 10,778 at 8 entries and 10,569 at 10 entries. At 8 entries the run
printed::

    ERROR [cycle 15778] writeback deadlock: not idle after 5000 cycles: write tag 168 to line 0000005068 not completed (0 sends)
    ERROR [cycle 15778] writeback deadlock: not idle after 5000 cycles: 19 writes not completed in all
    ERROR [cycle 15778] writeback deadlock: not idle after 5000 cycles: walk responder: 7 reads outstanding, 7 responses queued

At 10 entries four writes were left, tags 177 to 17a (lines 0000005860 to 0000005878, tag 11,
sets 12 to 15), the last four writes of the phase, with 6 walk reads outstanding.

3 Late, not never
=================

With the bound lifted to 200,000 cycles (D2), the phase ends at every count and the whole
test passes. The following table gives the phase in cycles from the first request offered to
idle, the walks that slice 0 sent in the phase, the cycles during which its entries were
valid, summed over the entries, and that sum divided by the entries that begins may use.

========  ========  ========  ========  ==========  ===========  ==============
Entries   Cycles    Level 1   Level 2   Walk        Busy entry   Busy / (E-1)
                    reads     reads     writes      cycles
========  ========  ========  ========  ==========  ===========  ==============
8         6,730     139       64        57          46,890       6,699
10        5,168     136       64        55          45,772       5,086
12        4,306     142       64        60          46,602       4,237
14        3,669     137       64        56          46,307       3,562
16        3,203     139       64        60          46,530       3,102
20        2,717     142       64        59          48,363       2,545
========  ========  ========  ========  ==========  ===========  ==============

The phase takes the busy entry cycles over E - 1 entries, plus 31 to 172 cycles for the last
requests, at every count. The work is the same at every count (about 46,500 entry cycles), and
only the number of entries that share it changes. The write named first at 8 entries is traced
as follows (the entry's state and what it waits for)::

    DR01 15348 e0 rm WAIT key 0000005068, waits for restart register
    DR01 15361 e0 rm WALK1W key 0000005068, waits for walk word
    DR01 15624 e0 rm WALK2W key 0000005068, waits for walk word
    DR01 15870 e0 rm PARK key 0000005068, waits for aux lane
    DR01 15875 e0 rm WACC key 0000005068 victim tag 6 pin way 3, waits for write accepted

Its begin allocated at cycle 15348, and it was in its level-2 walk at the bound (cycle 15778).
Its translated write left about 100 cycles after the bound, and the last write of the phase
(line 0000005878) allocated at cycle 17044, when the bench had long given up. At 10 entries
the four writes left in their level-2 walks entered WACC at cycles 15594 to 15727, 25 to 158
cycles after the bound at 15569.

The phase was also run with a fixed walk latency, with fewer writes and with other seeds. The
following table gives the phase in cycles. Every one of these 72 runs reached idle.

========  =======  =======  =======  ==========  ==========  ==========  =============
Entries   L = 150  L = 200  L = 250  16 writes   32 writes   48 writes   Seeds 1 to 6
========  =======  =======  =======  ==========  ==========  ==========  =============
8         5,267    6,815    8,337    2,484       3,756       5,299       6,555-6,911
10        4,007    5,327    6,476    2,006       2,919       3,904       5,166-5,321
12        3,354    4,333    5,344    1,546       2,571       3,412       4,237-4,427
14        2,877    3,734    4,543    1,501       2,223       2,883       3,650-3,794
16        2,515    3,284    4,050    1,311       1,907       2,675       3,213-3,307
20        2,161    2,615    3,270    1,106       1,525       2,103       2,592-2,779
========  =======  =======  =======  ==========  ==========  ==========  =============

The phase grows linearly with the latency, by 11.1 to 30.7 cycles per cycle of latency. Times
E - 1, that is 211 to 230, close to the 205 walk round trips of the phase. The phase also grows
linearly with the writes, and no count or latency was found at which it stops.

4 The wait that holds the write
===============================

The snapshot of slice 0 nearest the bound at 8 entries follows. In it, w1 and w2 mark an
entry that waits for a level-1 or level-2 walk word, W2 one that waits for a walk grant, and --
a free entry. ::

    DR01 15750 snap [ w2 W2 w2 w1 w2 w1 w1 -- ] free 1 walk credits 2 walk out 6 | held 0/0/0 rsv/held/ready | queues lookup 0 begin 8 complete 8 | begin turn 1 two free 0 aux 0 lock 0 restart 0
    DR01 15750 ports tl_wr 0/0 tl_rd 0/1 walk_req 0/1 walk_rsp 0/1 sch_wr 0/1 sch_rd 0/1 | rob 5 | in window: wr 3 in 2 out, rd 0 in 0 out, slice-0 walks l1 5 l2 4 wr 2, rsp 8

The writes not yet sent are held by the begin rule of specification section 4.1: a begin
allocates only while at least two entries are free. The head begin has its turn, one entry is
free and kept for a read, and the slice's begin queue is full, so the top's write queue fills
and tl_wr_ready is low. In the list of section 4.10 this is the wait in which "a begin leaves
one entry free". The entries that it waits for are all waiting for walk words, which the walk
responder must return (the duty that closes section 4.10). When its write is accepted, an
entry with a dirty victim hands over to the write-back without a second entry (the first
item), and the write-back completes on sending its walk write, which needs only a walk credit
(the fourth item). Each link of the chain therefore ends.

No other resource limits the phase. In 25 of the 27 snapshots at 8 entries the head begin
waits for a second free entry, both walk credits of slice 0 are free in 26, the held-read slots
are empty in all (no read of the phase shares a line with an entry) and the auxiliary register
is empty in 24. ``flow/dr01_states.py`` gives the time that the entries spent in each state at 8
entries, in the following table.

======  ========  =======  ======  ========
Kind    State     Visits   Mean    Longest
======  ========  =======  ======  ========
read    WALK1W    16       218.7   263
read    FILL      16       21.2    51
remap   WAIT      64       12.7    49
remap   WALK1W    64       225.0   264
remap   WALK2W    64       216.2   263
remap   PARK      64       6.8     20
remap   WACC      63       11.0    11
wb      WALK1W    57       213.6   264
======  ========  =======  ======  ========

The walk-word waits take 43,913 of the 46,601 entry cycles traced (94%). The other states,
each of one or two cycles, are left out of the table. The verdict is therefore throughput. The
wait ends late, because 80 requests with up to three walks of 150 to 250 cycles each share
E - 1 entries.

5 Forward-progress bound
========================

A bound on the phase follows from the entry count, the walk latency and the traffic.

- The phase has N = W + R requests (64 writes and 16 reads), all to different lines, none of
  which is held by another entry as its key or victim, so no request waits on another entry.
- Each request makes at most three walk round trips: level 1, level 2 when the level-1 word is
  not 0, and the level-1 read of its victim's write-back, whose level-2 write is posted. Here
  every write took both levels and every read one (their level-1 words are 0), and 55 to 60
  write-backs walked in the seed-1 runs.
- A round trip takes L + 14 cycles. At 8 entries every WALK1W and WALK2W visit of the
  fixed-latency runs took 214 cycles at L = 200 and 264 at L = 250.
- Outside its walk waits an allocation waits for the restart register, the auxiliary lane, the
  walk grant, sch_wr and the write-accepted notice (11 cycles). D2 measured at most 123 cycles
  of this at 8 entries and 252 at 20 (means 34 to 71), because the lane, the restart register
  and the walk arbiter are shared round robin. The bound allows 32 cycles per entry, at least
  twice the worst measured.
- While requests wait, at least E - 1 entries are busy, because with two entries free the head
  begin or read allocates (section 4.1). Reads may also take the last entry, which the bound
  leaves out. An entry holds each request for at most
  3(L_max + 14) + 32E cycles, so every request has started within ceil(N / (E - 1)) - 1 such
  times and finished within ceil(N / (E - 1)).

The bound is therefore::

    T <= ceil((W + R) / (E - 1)) x (3 (L_max + 14) + 32 E)

with W = 64, R = 16 and L_max = 250. The following table compares it with the slowest phase
measured at each count, which is the run with every walk at 250 cycles.

========  ===========  ===============  ============  ========================
Entries   Bound        Slowest (L=250)  Share used    Seeds 1 to 6, slowest
========  ===========  ===============  ============  ========================
8         12,576       8,337            0.66          6,911
10        10,008       6,476            0.65          5,321
12        9,408        5,344            0.57          4,427
14        8,680        4,543            0.52          3,794
16        7,824        4,050            0.52          3,307
20        7,160        3,270            0.46          2,779
========  ===========  ===============  ============  ========================

The expected phase, rather than its bound, is close to (205 round trips x (200 + 14) + 80 x 40)
/ (E - 1) = 47,070 / (E - 1) cycles. The seed-1 runs from 8 to 16 entries are within -1.2% to
+2.1% of it, and the run at 20 entries takes 9.7% longer, because the last of the 80 requests
leave most of its entries idle.

The bench should wait for the phase with the bound computed from the package's entry count
and its own latency setting, for example::

    wait_idle(((64 + 16 + dtc_pkg::MSHR_ENTRIES - 2) / (dtc_pkg::MSHR_ENTRIES - 1))
              * (3 * (walk_lat_max + 14) + 32 * dtc_pkg::MSHR_ENTRIES), "writeback deadlock");

This is 7,824 cycles at 16 entries. The committed 5,000 cycles is only 1.23 times the phase at
16 entries with every walk at 250 cycles, and below the phase at 8 and 10 entries. The
writeback watchdog of 30,000 cycles still covers 12,576 cycles at 8 entries, because the phase
starts near cycle 10,800 and the final checks take about 1,300 cycles.

6 Notes
=======

- ``mshr_sweep.rst`` said the case stops "with a write that is never sent", and the
  specification (section 8.2) that "a write-back stalls past the forward-progress bound". Both
  are the remaps' translated writes of the last requests, which leave after the bound. The
  diagnosis runs changed neither document, nor the bench or the RTL. Section 7 gives the
  changes that followed.
- The 32-cycles-per-entry allowance is measured, not derived from the RTL. No bound on the
  auxiliary lane's waits was worked out.
- Only seeds 1 to 6 were run. At seed 3 (8 entries) and seed 5 (12, 14 and 20 entries) the
  earlier MC-5 case of the same test failed to set itself up ("the case needs 2 and 2"), while
  the DR-01 phase still reached idle. Sign-off runs seed 1, where MC-5 passes at every count.
- At 20 entries, the specification's largest count, the RTL builds, lints with the same eight
  Verilator warnings as at 16, and test=writeback passes, but D1's test=ordering fails in its
  SR-4 case ("slice 0 had 16 walks outstanding; the case needs every entry busy"), which is
  written for 16 entries.
- One +test=writeback run takes 3.96 s of wall time at 16 entries on D1's build (4.6 s inside
  the sign-off run), and 3.5 and 2.5 s at 8 and 10 entries, where it stops at the bound. In D2,
  with the trace, a run took 3.3 to 5.4 s, and each copy about 75 s to build with four jobs.
  D1's bench item took 47 to 61 s a count. A second ``make dr01-stall`` from new copies took
  9 min 48 s on a shared machine and gave every figure of sections 3 to 5 again.
- The project's own simulator was not run. The twelve bench runs at 12 and 14 entries were not
  repeated through sign-off here.

7 Standing runs
===============

The specification, section 4.10, now gives the bound of section 5, and the bench's DR-01 case
(the task ``case_dr01``, called by test=writeback) waits for it, computed from the package's
entry count and the case's longest walk. The same case runs alone as test=dr01. The package
reads the define ``DTC_MSHR_ENTRIES`` in place of 16 where it is given. Slice synthesis of the
changed package at eight threads gave a netlist byte-equal to that of release 1.2.

The runs at 8 and 20 entries were first two extra benches of the slice's sign-off
configuration, the bench built with the define. Run B1 (``--only lock,design,bench,coverage``
on branch commit b2ffd1f) passed, since the coverage check builds the whole design with the
define. Run M1 (``--only lock,design,bench,mutants`` on the same commit) failed before any
mutant, because the mutant check reads the design without the extra bench's defines, so the
slice under test had 16 entries and the rest of the top 8::

    ERROR mutants      0 of 1 items passed, 142 s
            error run: with no mutant on, run test=dr01 of dtc_tb does not pass on the RTL as Yosys reads it: %Error: dtc_walker.sv:302: Assertion failed in dtc_tb.dut.u_walker: walk id beyond the miss-status file

The runs therefore stand in a configuration of their own. ``make bench-entries`` writes a
design file for each count from the slice's, with the define and test=dr01 as its one run, and
runs ``signoff/dtc_slice_entries.toml`` with the design and bench checks. ``make ci`` and
``make signoff`` run it. Run B2 was ``make bench-entries`` on the branch, and both counts passed
(42 and 56 s of bench). With test=writeback of run B1 at 16 entries, the three runs of the case
printed the following lines::

    NOTE [cycle 13062] 64 missing writes and 16 missing reads to one slice took 3203 cycles, bound 7824 at 16 entries
    NOTE [cycle 8719] 64 missing writes and 16 missing reads to one slice took 6993 cycles, bound 12576 at 8 entries
    NOTE [cycle 4191] 64 missing writes and 16 missing reads to one slice took 2725 cycles, bound 7160 at 20 entries

The phase of test=dr01 at 8 entries (6,993 cycles) differs from that of test=writeback at 8
(6,730), because the earlier phases of test=writeback leave other lines in the cache.

The bound was seen to fail on a bad input. ``tests/cases/dr01_stall/stalled_writeback.patch``
stops every write-back from asking for its walk write, so entries that hand over to a
write-back never free. On a copy of the sources with it applied, ``make bench-entries`` failed at
both counts, with the following first lines::

    ERROR [cycle 14302] writeback deadlock: not idle after 12576 cycles: read tag 005 of line 0000006828 not returned
    ERROR [cycle 8626] writeback deadlock: not idle after 7160 cycles: read tag 00b of line 0000007858 not returned

At 16 entries the bound allows 7,824 cycles where the fixed bound allowed 5,000. The case is a
check of forward progress at every accepted count, not of throughput, which the workload's
figures judge.
