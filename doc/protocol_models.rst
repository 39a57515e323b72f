=============================
Kokshetau-DTC protocol models
=============================

1 Models
========

The ownership and ordering rules of the slice (Kokshetau-DTC specification, section 4) are checked by two Murphi models with the explicit-state model checker rumur. Both hold one slice with its miss-status file, its LP set and its queues, together with enough of the top and of the outside world to drive them. A message that a state does not expect (a write-accepted notice, a compare result or a second remap-complete for an entry that is not waiting for it) is an error in both models.

1.1 Message model
-----------------

``model/dtc_messages.m`` models the block as messages that move one at a time, in any order that the channels allow. It covers the following units.

+--------------------------+------------------------------------------------------------------+
| Unit                     | Modelled as                                                      |
+==========================+==================================================================+
| Ingress                  | Write and read order with seq and wseq. A read goes on only      |
|                          | after every older remap-begin has allocated (R2-4).              |
+--------------------------+------------------------------------------------------------------+
| FP slices and ROB        | One FP slice for each fingerprint, with one entry. Lookups and   |
|                          | inserts in order within a slice, results in any order across     |
|                          | slices, and a ROB that issues remap-completes in seq order.      |
+--------------------------+------------------------------------------------------------------+
| Allocator                | Fresh pointers from 2 upwards, for misses and for the reserved   |
|                          | pointer of a failed compare.                                     |
+--------------------------+------------------------------------------------------------------+
| Slice                    | Entries of the three kinds with waiting remaps, parked           |
|                          | completes, pins, victim keys and handover, the held-read buffer, |
|                          | the replay queue, installs, fills and LP_FLUSH.                  |
+--------------------------+------------------------------------------------------------------+
| Egress and data path     | sch_wr in order, the write-accepted notice, the compare FIFO and |
|                          | sch_cmp. The data path writes a fresh line when its sch_wr is    |
|                          | accepted and compares a candidate line with the write's data.    |
+--------------------------+------------------------------------------------------------------+
| Walk responder           | Level-2 reads that return every earlier table write to their     |
|                          | line (R2-6), and posted table writes.                            |
+--------------------------+------------------------------------------------------------------+
| Commands                 | LP_FLUSH and FP_INVALIDATE, issued once at any time.             |
+--------------------------+------------------------------------------------------------------+

Line 0 starts mapped to pointer 1, which holds data 0 and is in the FP cache, so that writes can find a candidate from the start. Line 1 starts unmapped. Every request is accepted before traffic starts, because a request that waits in the ingress is the same as one that is accepted later, and only the order of acceptance is kept.

1.2 Pipeline model
------------------

``model/dtc_pipeline.m`` models the slice cycle by cycle. One rule is one clock cycle, and its parameters are the inputs of that cycle: a read and a remap-begin sent by the top, a remap-complete with a fresh or a candidate pointer, a walk response, an sch_wr handshake or an sch_cmp result, the LP_FLUSH command and the install victim. The model keeps the stalls and bypasses of the specification and no others, as listed in the following table.

+--------------------------------+--------------------------------------------------------------+
| Rule                           | Modelled as                                                  |
+================================+==============================================================+
| Read priority                  | A read takes the LP port in its arrival cycle. Another       |
|                                | access that has waited BOUND_WAIT cycles takes it, and the   |
|                                | read waits one cycle.                                        |
+--------------------------------+--------------------------------------------------------------+
| Arrival compare                | On the entries at the start of the cycle, their victim keys  |
|                                | and the request in the macro stage.                          |
+--------------------------------+--------------------------------------------------------------+
| Remap-begin                    | Allocates on arrival, waiting if it matches. Its LP read is  |
|                                | a separate access in a free cycle, with its result one cycle |
|                                | later.                                                       |
+--------------------------------+--------------------------------------------------------------+
| Read miss                      | Allocates at the end of its macro stage. A read enters the   |
|                                | macro stage only with a free entry reserved.                 |
+--------------------------------+--------------------------------------------------------------+
| Held reads and replays         | Released when their entry completes or hands over, replayed  |
|                                | oldest first through the arrival compare.                    |
+--------------------------------+--------------------------------------------------------------+
| Install                        | A set read, then a write in a later free cycle, with no      |
|                                | other LP write to the set in between.                        |
+--------------------------------+--------------------------------------------------------------+
| Handover                       | A fill or remap with a dirty victim becomes its write-back   |
|                                | once its own work is done.                                   |
+--------------------------------+--------------------------------------------------------------+
| R2-4                           | A queued read waits while an older remap-begin has not       |
|                                | allocated.                                                   |
+--------------------------------+--------------------------------------------------------------+

The top, the FP path and the data path are left to the environment. A remap-complete carries either a fresh pointer or the shared candidate pointer 1, and the compare result of a candidate is a free choice. Table writes are applied in order as they are sent.

1.3 What the models leave out
-----------------------------

The models are cut down to the smallest size at which requests collide, and further to keep each model under five minutes on two threads. The following are not modelled.

- More than one slice, more than one LP set, and the 4-way set. Both models run with one way and two lines that share it, so every second line evicts the first. "No line in two ways" is then true by construction, and a double install shows as two owners instead.
- The wrap of the 8-bit seq and wseq. The order is exact in the models. The slice as built compares no order numbers between reads and remaps, because it keeps their arrival order in a kind queue (Kokshetau-DTC specification, section 4.3).
- Credits of the response channels, WALK_CREDITS, the held-read slots (never full at two reads) and the 8-deep request queues, which are 1 deep in the message model and 2 deep in the pipeline model.
- tl_wr_unique, the ALLOC_LOW back-pressure (the region is one pointer per write, so it never runs dry), level-1 entries of 0 and TABLE_ERR, registers, APB, resets and walks in flight at a core reset.
- The level-1 walk in the message model. The level-2 read is taken as issued when the walk starts, which is safe only while no other entry writes that table line, and ownership is checked separately.
- The FP path, the data and the byte compare in the pipeline model.
- Freeing a line when its count reaches zero. A count can reach zero while a write that holds the pointer is still in flight. For example, a candidate write takes fresh pointer P before P's own write has applied, fails its compare and decrements P, and the owner's increment comes later. The models check only that no count goes below zero and that the counts balance at the end.

Three cuts were made only for run time. The message model with three writes, two reads and both commands passed 30 million states in five minutes without finishing, so each command has its own run with fewer requests (section 2), and liveness is proved only at one read. The pipeline model runs with one way and two writes (two ways took 154 s without liveness). Its arbiter is fixed, with replays before queued reads and other accesses by entry number, because the first version, with a free choice of the grant and of the read source, did not finish in five minutes. BOUND_WAIT is 2 in the pipeline model instead of 8.

2 Sizes
=======

Each run sets the constants at the head of its model, as given in the following table. The message model's file holds the traffic run's values, and the pipeline model's file holds the cycle run's values.

+----------------+------------+-------+------+---------+--------+-------+-------------------+----------+
| Model          | Run        | Lines | Ways | Entries | Writes | Reads | Commands          | Liveness |
+================+============+=======+======+=========+========+=======+===================+==========+
| dtc_messages   | traffic    | 2     | 1    | 2       | 3      | 2     | none              | no       |
+----------------+------------+-------+------+---------+--------+-------+-------------------+----------+
| dtc_messages   | liveness   | 2     | 1    | 2       | 3      | 1     | none              | yes      |
+----------------+------------+-------+------+---------+--------+-------+-------------------+----------+
| dtc_messages   | flush      | 2     | 1    | 2       | 3      | 1     | LP_FLUSH once     | no       |
+----------------+------------+-------+------+---------+--------+-------+-------------------+----------+
| dtc_messages   | invalidate | 2     | 1    | 2       | 2      | 2     | FP_INVALIDATE     | no       |
|                |            |       |      |         |        |       | once              |          |
+----------------+------------+-------+------+---------+--------+-------+-------------------+----------+
| dtc_pipeline   | cycle      | 2     | 1    | 2       | 2      | 2     | LP_FLUSH once     | yes      |
+----------------+------------+-------+------+---------+--------+-------+-------------------+----------+

The message model also has two fingerprints, each in its own FP slice, and two table-write slots at the walk responder. Pointers run from 0 to 4 in the message model and from 0 to 5 in the pipeline model.

3 Properties
============

Every property is checked in every reachable state of every run. The following table gives them.

+-----------+-------------------------------------------------------------+-----------------------------+
| Class     | Property                                                    | Checked as                  |
+===========+=============================================================+=============================+
| Ownership | No two entries that are not waiting share a key, counting   | invariant                   |
|           | victim keys (assertion A1).                                 |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Ownership | No set holds one line in two ways (A2).                     | invariant                   |
+-----------+-------------------------------------------------------------+-----------------------------+
| Ownership | A pinned way holds its entry's line (A4).                   | invariant                   |
+-----------+-------------------------------------------------------------+-----------------------------+
| Ownership | A held read waits on a valid entry (pipeline model).        | invariant                   |
+-----------+-------------------------------------------------------------+-----------------------------+
| Data      | A translated read returns the pointer of the latest write   | assertion at rs_read        |
|           | to its line accepted before it, or the table's pointer.     |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Data      | A remap's old pointer is the final pointer of the write     | assertion at the LP write   |
|           | before it (A5).                                             |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Data      | No reference count goes below zero. After traffic, every    | assertion, invariant        |
|           | count equals the number of lines that map to its pointer.   |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Data      | After traffic, every line's final pointer is in the LP      | invariant                   |
|           | cache dirty, or in the LP cache clean and in the table, or  |                             |
|           | in the table alone, so no write is lost.                    |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Data      | A fresh pointer is written once. Once FP_INVALIDATE is      | assertions                  |
|           | done, no FP entry, queued insert or unused result holds a   |                             |
|           | pointer handed out before the command (message model).      |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Order     | Writes to one line are accepted on sch_wr in acceptance     | assertion at sch_wr         |
|           | order, each after the earlier one's final sch_wr and match. |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Order     | A read leaves only after its write's final sch_wr and, for  | assertion at rs_read        |
|           | a candidate, its match.                                     |                             |
+-----------+-------------------------------------------------------------+-----------------------------+
| Deadlock  | Every state other than the end of traffic can move on.      | rumur deadlock detection    |
|           |                                                             | (stuck, stuttering)         |
+-----------+-------------------------------------------------------------+-----------------------------+
| Deadlock  | From every state, a state in which every request has        | liveness                    |
|           | completed can be reached.                                   |                             |
+-----------+-------------------------------------------------------------+-----------------------------+

The message model uses rumur's stuck detection, which reports a state with no enabled rule. Apart from the end of traffic, every rule of that model moves a request, a counter or an entry's phase on, and the one rule that does not (a waiting remap choosing a new entry to wait on) fires only after its old entry has moved on. No sequence of rules returns to a state, so a stuck state is the only way for a request not to complete. The pipeline model can always let a cycle pass, so it uses stuttering detection, which reports a state in which every cycle leaves the state unchanged. Its end of traffic toggles a flag so that it is not reported.

4 Results
=========

The runs below were made with ``model/run_models.sh <build folder>`` on two threads, with rumur 2025.02.02 (Debian package rumur 2025.02.02-1) and gcc 12.4.0 (``cc -O2 -mcx16``). The following table gives the final run of the present models, in which every property held.

+----------------+------------+-----------+------------+-------------+--------+
| Model          | Run        | States    | Rules      | Seconds     | Result |
|                |            |           | fired      | (verifier)  |        |
+================+============+===========+============+=============+========+
| dtc_messages   | traffic    | 5,398,840 | 16,239,845 | 50          | pass   |
+----------------+------------+-----------+------------+-------------+--------+
| dtc_messages   | liveness   | 886,758   | 2,597,997  | 22          | pass   |
+----------------+------------+-----------+------------+-------------+--------+
| dtc_messages   | flush      | 5,911,740 | 21,486,113 | 56          | pass   |
+----------------+------------+-----------+------------+-------------+--------+
| dtc_messages   | invalidate | 2,041,306 | 6,839,833  | 19          | pass   |
+----------------+------------+-----------+------------+-------------+--------+
| dtc_pipeline   | cycle      | 643,024   | 2,693,222  | 191         | pass   |
+----------------+------------+-----------+------------+-------------+--------+

The script took 6 min 18 s for both models, 2 min 59 s for the message model and 3 min 19 s for the pipeline model, with generation and compilation. In the pipeline run, exploration took about 40 s and the liveness proof the rest.

``model/run_models.sh --seeded`` clears each rule added in section 5 in turn, in the run that first showed its counterexample, and expects rumur to find one. All ten seeded runs found a counterexample, in 1 min 18 s in all, as the following table shows. REPLAY_BLOCKS_OWN_LINE is not seeded in the pipeline model, because its deadlock needs three writes.

+----------------+------------+--------------------------+------------------------------------------+
| Model          | Run        | Rule cleared             | Error found                              |
+================+============+==========================+==========================================+
| dtc_messages   | traffic    | OLDER_READ_FIRST         | invariant "one owner per line"           |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_messages   | traffic    | PIN_BY_KEY               | invariant "one owner per line"           |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_messages   | traffic    | REPLAY_BLOCKS_OWN_LINE   | deadlock                                 |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_messages   | flush      | TABLE_WRITES_IN_ORDER    | invariant "mapping and counts after      |
|                |            |                          | traffic"                                 |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_messages   | invalidate | INSERTS_BEFORE_CLEAR     | assertion "FP insert older than          |
|                |            |                          | FP_INVALIDATE"                           |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_pipeline   | cycle      | OLDER_READ_FIRST         | invariant "one owner per line"           |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_pipeline   | cycle      | PIN_BY_KEY               | invariant "one owner per line"           |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_pipeline   | cycle      | FLUSH_IN_MACRO_STAGE     | invariant "one owner per line"           |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_pipeline   | cycle      | SAME_CYCLE_RELEASE       | invariant "held read waits on a valid    |
|                |            |                          | entry"                                   |
+----------------+------------+--------------------------+------------------------------------------+
| dtc_pipeline   | cycle      | FLUSH_TAKES_LOCK         | invariant "pinned way holds its line"    |
+----------------+------------+--------------------------+------------------------------------------+

Two runs outside the script were also made with the present rules and passed: the message model with two writes, two reads and both commands (10,900,921 states, 114 s) and the pipeline model with two ways and without liveness (1,641,151 states, 154 s).

5 Counterexamples and rules added
=================================

The models found the nine counterexamples below in the rules as the specification gives them. Each was fixed by the rule named with it, which is a constant of the models, and the run was repeated. The traces are kept in ``tests/cases/protocol_models``. Each case is also given as a directed testbench test, with its stimulus and its expected outcome, for slice 0 and MSHR_ENTRIES = 16. The testbench cases as built differ from these in places and are given in Kokshetau-DTC verification, section 4.2. The rules must be entered in Kokshetau-DTC specification, section 4.

5.1 MC-1 and MC-4: a newer write passes an older read of its line
-----------------------------------------------------------------

This is case SP-2 of Kokshetau-DTC design review. A read R of line X waits in the ingress or the lookup queue, and a write W to X accepted after it leaves the ingress and allocates its remap entry. R then reaches the arrival compare. It does not match W's entry, which is newer, so it misses and takes a second entry for X (MC-1), or it hits and returns W's pointer once W has applied. MC-4 is the same case for a read in the replay queue, which is released by an older entry of X while W's remap-begin allocates or a waiting remap of X starts again.

Rule OLDER_READ_FIRST: a write does not leave the ingress ahead of an older read of its line, and a remap-begin, new or waiting, runs its arrival compare only while no older read of its line is in the lookup queue or the replay queue.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc1         | Line X of slice 0 is cached with pointer P1. Sixteen reads of uncached     |
|             | lines of slice 0 take every entry, with their walk responses held back.    |
|             | A read R of X is accepted, then a write W of X in the next cycle. One walk |
|             | response is released. R must return P1, W's sch_wr must follow, and no     |
|             | two entries may hold X. Repeat with X uncached: R returns the table's      |
|             | pointer and X is walked once.                                              |
+-------------+----------------------------------------------------------------------------+
| mc4         | Write W1 to cached line X with sch_wr_ready low, a read R of X accepted    |
|             | after W1, then a write W2 to X. R is held on W1's entry. sch_wr_ready      |
|             | rises, and reads of other lines of X's set make X a victim before R        |
|             | replays. R must return W1's pointer, W2 must apply after it, and no two    |
|             | entries may hold X.                                                        |
+-------------+----------------------------------------------------------------------------+

5.2 MC-2: an FP insert lands after FP_INVALIDATE has cleared its set
--------------------------------------------------------------------

A write misses in FP and takes fresh pointer P, and its FP insert waits in the slice's insert queue. FP_INVALIDATE is written and the sweep clears the set, and then the insert is applied. The command completes with P in the cache, and a later write of the same data gets P as its candidate although P was handed out before the command.

Rule INSERTS_BEFORE_CLEAR: FP_INVALIDATE clears a slice's sets only after every FP insert sent before the CMD write has been applied. The top sends rq_command after those inserts, and the slice applies the inserts in its queue before it starts the sweep.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc2         | A burst of 32 writes with new data whose fingerprints share one FP slice,  |
|             | with the APB write of FP_INVALIDATE placed in the last cycles of the burst |
|             | (repeat for offsets across the burst). Once STATUS.FP_INV_BUSY falls, the  |
|             | same 32 data are written again. None may leave with sch_wr_dup set and a   |
|             | pointer handed out before the CMD write.                                   |
+-------------+----------------------------------------------------------------------------+

5.3 MC-3: a line is evicted before its remap finds it
-----------------------------------------------------

A remap-begin of dirty line X allocates its entry, and its LP read waits for a free cycle. Meanwhile a fill of another line of the set picks X's way, because X is not yet pinned, and keeps X as its victim. The remap then misses, and two entries hold X. The remap walks the table, which does not yet have X's dirty pointer, so its old pointer is wrong.

Rule PIN_BY_KEY: an install never evicts, and the flush never takes, a way whose line is the key of an entry that has passed its arrival compare, whether or not that entry has found the line.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc3         | All four ways of set S of slice 0 hold dirty lines. A write to one of      |
|             | them, X, then at once a read miss of a fifth line of S with a fast walk,   |
|             | while reads of other sets of slice 0 take every LP cycle. The write's      |
|             | sch_rc must decrement X's dirty pointer, a later read of X must return     |
|             | the write's pointer, and X must be written back at most once.              |
+-------------+----------------------------------------------------------------------------+

5.4 MC-5: two table writes of one word are reordered
----------------------------------------------------

Line X is dirty and LP_FLUSH writes it back with pointer P1 and leaves it clean in the cache. A write then remaps X to P2 with an LP hit, and a fill evicts X, so its write-back sends P2. Both walk writes are posted, and R2-6 orders only a read after a write. A responder that applies the second write first leaves P1 in the table, and the next miss of X returns it.

Rule TABLE_WRITES_IN_ORDER: the walk responder applies walk writes to one DRAM line in the order in which they were accepted on walk_req. The testbench responder may delay writes but never reorders two writes of one line.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc5         | Write X (P1), LP_FLUSH, write X (P2), then four read misses of other lines |
|             | of X's set. The responder holds the first walk write for 100 cycles. A     |
|             | read of X afterwards must return P2, and the table word must end as P2.    |
+-------------+----------------------------------------------------------------------------+

5.5 MC-6: a replay and a pinned way deadlock the slice
------------------------------------------------------

A read held on an entry is released into the replay queue when that entry completes, and a remap-begin takes the freed entry. Every remap that is ready must wait, because the replay queue is not empty. The replay waits for a free entry, and the last entry is a fill that waits for a way, which a waiting remap pins. No request completes.

Rule REPLAY_BLOCKS_OWN_LINE: a remap waits before its LP write only for replayed reads of its own line.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc6         | The four lines of set S of slice 0 are cached. Writes to all four (LP      |
|             | hits, so their ways are pinned), with their remap-completes delayed by     |
|             | many writes ahead of them in the same FP slice. Eleven read misses of      |
|             | other lines of S with fast walks. A read miss of a line Z in another set,  |
|             | a second read of Z that is held on it, and a write to another line that    |
|             | takes the entry Z frees. Every request must complete within 5,000 cycles.  |
+-------------+----------------------------------------------------------------------------+

5.6 MC-7: the flush allocates in the cycle a remap-begin of its line arrives
----------------------------------------------------------------------------

The flush allocates a write-back entry for dirty line X in the cycle its word is read. A remap-begin of X that arrives in the same cycle is compared with the entries at the start of the cycle and does not see it, so both entries hold X.

Rule FLUSH_IN_MACRO_STAGE: the flush allocates its write-back entry at the end of its macro stage, with a free entry reserved when it reads, and a request to its line that arrives in that cycle is held as behind a read miss in the macro stage.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc7         | Line X of slice 0 is dirty. LP_FLUSH is written, and a write to X is       |
|             | accepted at each offset from 0 to 40 cycles around the sweep's read of     |
|             | X's set (one run per offset). The write's sch_rc must decrement X's old    |
|             | pointer, the table must get that pointer once, and a later read of X must  |
|             | return the write's pointer.                                                |
+-------------+----------------------------------------------------------------------------+

5.7 MC-8: a read is held on an entry in the cycle it completes
--------------------------------------------------------------

An entry completes, on rq_accepted or on sending its walk write, and releases the reads held on it. A read that arrives in that same cycle is compared with the entries at the start of the cycle, matches the completing entry and is written into the held-read buffer after the release. It waits on a free entry for ever.

Rule SAME_CYCLE_RELEASE: a read that is held on an entry in the cycle that entry completes or hands over goes straight to the replay queue.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc8         | A write W to cached line X with sch_wr_ready low. sch_wr_ready rises in    |
|             | cycle t, and reads of X are accepted in every cycle from t - 12 to t + 4.  |
|             | Every read must complete and return W's pointer. Assertion: no entry of    |
|             | the held-read buffer names a free entry.                                   |
+-------------+----------------------------------------------------------------------------+

5.8 MC-9: a fill replaces the way between the flush's read and its clean write
------------------------------------------------------------------------------

The flush reads dirty line X and allocates its write-back. Before it writes the way clean, a fill of another line of the set writes the same way and keeps X as its victim. Two write-backs then hold X, and the flush's clean write would put X back over the fill.

Rule FLUSH_TAKES_LOCK: the flush holds the set from its read to its clean write as an install does, so no other LP write to that set comes in between.

+-------------+----------------------------------------------------------------------------+
| Test        | Stimulus and expected outcome                                              |
+=============+============================================================================+
| mc9         | All four ways of set S of slice 0 are valid and line X in S is dirty.      |
|             | LP_FLUSH is written, and a read miss of a fifth line Y of S is timed so    |
|             | that its fill falls at each offset around the sweep's visit to S (one run  |
|             | per offset). X must be written back once, and a later read of Y must hit   |
|             | and return Y's pointer.                                                    |
+-------------+----------------------------------------------------------------------------+

6 Decisions where the specification is silent
=============================================

The models had to settle the following points. Each is safe in the models at their sizes, and each belongs in Kokshetau-DTC specification, section 4.

- A held read waits on one matching entry. The message model tries every match, and the pipeline model takes the read miss in the macro stage if it matches, else the lowest-numbered entry. The replay compares again, so the choice does not change the result.
- A waiting remap compares again as soon as the entry it waits on completes or hands over. It then matches every entry of its line except waiting remaps that are newer than itself, or two waiting remaps of one line would wait on each other.
- A read that follows a remap in the macro stage is held only if that remap is older than the read, as with a remap entry.
- A replay reserves a free entry before it enters the macro stage, as a queued read does.
- A remap-complete whose remap-begin has not yet allocated waits at the head of its queue.
- An entry that hands over keeps the pin of the way it installed until the write-back completes.
- An install locks its set from its set read to its write. Other LP writes to that set wait and reads go on. The victim is chosen in the write cycle from the pins at the start of that cycle. An install is not started while every way is pinned, and if a way becomes pinned between its read and its write, it unlocks and starts again.
- The victim key is compared in the install's write cycle itself, so a remap-begin that arrives in that cycle is held.
- The flush does not read a dirty way that is pinned. The sweep waits on it.
- FP_INV_BUSY falls once every slice has cleared its sets and every FP result read before its set was cleared has been used at the ROB head.
- For one entry, rq_accepted arrives before rq_compare. The message model delivers rq_accepted in the cycle of the sch_wr handshake.
- The pipeline model's arbiter serves replays before queued reads and other LP accesses by entry number, with the flush last. Other arbiters were not checked.

7 Running the models
====================

``make model`` runs ``model/run_models.sh``. The script takes the build folder as its argument (default ``build/model``), and MODEL_THREADS sets the thread count (default 2). For each run it copies the model with the run's constants into the build folder, generates the verifier with rumur, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it. Each model has five minutes in all, and a run is stopped at the end of its model's time. The script prints the states, rules and seconds of every run and exits non-zero on an error, a deadlock, a time-out, a missing tool or a verifier summary that it cannot read. ``--seeded`` runs the seeded checks of section 4 instead and fails if any of them finds no counterexample. MODEL_BUDGET shortens the five minutes. With MODEL_BUDGET=20 the first run of each model was stopped and reported as FAIL, the later runs were reported as out of time, and the script exited with 1. Without rumur on the path it exited with 2. The models are not run in CI.
