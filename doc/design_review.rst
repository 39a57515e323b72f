============================
Kokshetau-DTC design review
============================

1 Findings
==========

The architecture was reviewed against the requirements before design work began, by reviewers who had no part in it. They worked concrete cases through it by reading and by small calculations and ran no flow. A second reading of the architecture found six more cases (SR-1 to SR-6). Cases SP-1 to SP-8 were found while the specification was written and the design was built, and MC-1 to MC-9 are the counterexamples of the protocol models (Kokshetau-DTC protocol models, section 5). Cases RF-1 to RF-5 were found on release 1.4, RF-1 to RF-4 by directed runs at the ports of dtc_top. They are the O6 chain behind a read miss (RF-1), the fresh line named before its fill (RF-2), LP_FLUSH_BUSY falling before the walk writes are taken (RF-3), FP_INVALIDATE hanging while writes wait for a region (RF-4) and the reset synchronizer's scan_mode term (RF-5). Case RF-6 is LP_FLUSH_BUSY falling before a dirty victim's walk write is taken, which the fix of RF-3 left open. The fixes are part of Kokshetau-DTC specification and Kokshetau-DTC interface specification, and section 4.12 of the specification gives the rule that the RTL implements for each MC case.

The status of each case is one of those in the following table.

+----------------+--------------------------------------------------------------+
| Status         | Meaning                                                      |
+================+==============================================================+
| fixed          | The design implements the fix, and no run has yet shown it   |
|                | on the design as it stands.                                  |
+----------------+--------------------------------------------------------------+
| covered        | A run has shown the fix on the design as it stands.          |
+----------------+--------------------------------------------------------------+
| still open     | The design has no fix, or its fix leaves part of the case.   |
+----------------+--------------------------------------------------------------+
| not built yet  | The part that the case concerns is not yet built.            |
+----------------+--------------------------------------------------------------+

The twelve testbench runs (test=NAME) pass on commit 968177d, the RTL freeze, in the simulator (Verilator), with the RTL's assertions on. The sign-off bench check of make ci on a clean clone passed all 15 items at the slice and all 16 at the top. The directed cases SR-1 to SR-6 and MC-1 to MC-9 are part of those runs (Kokshetau-DTC verification, section 4.2). The cases of RF-1 to RF-4 are not in the runs of that commit. They belong to test=ordering, test=fp, test=writeback and test=apb, and each fails on the RTL of release 1.4. The case of RF-6 belongs to test=writeback and fails on the RTL of commit 3b4f184. A row is covered only when its run passes on the RTL as it stands. The protocol models check the models' own rules, not the RTL. Each flow run is named in its row.

The following table gives each case, its severity, its fix and the test or run that covers it.

+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| Id     | Failing case                       | Severity | Fix or reason for none                 | Covered by               | Status     |
+========+====================================+==========+========================================+==========================+============+
| DR-01  | Sets are full of dirty lines, and  | serious  | The filling or remapping entry becomes | test=writeback at 16     | covered    |
|        | misses to new lines take every     |          | its victim's write-back once its own   | entries, test=dr01 at 8  |            |
|        | entry of one slice. Each fill then |          | work is done, so an install never      | and 20 (make bench-      |            |
|        | needs a second entry for its       |          | needs a free entry. The stall that the | entries), each within    |            |
|        | victim's write-back, none is free, |          | entry sweep saw at 8 and 10 entries is | the bound of the         |            |
|        | and both request ports stay closed |          | throughput. Every write completes,     | specification, section   |            |
|        | for good.                          |          | later with fewer entries.              | 4.10 (DR-01 stall        |            |
|        |                                    |          |                                        | record, runs D1, D2 and  |            |
|        |                                    |          |                                        | B2; release run R4).     |            |
|        |                                    |          |                                        | Protocol models.         |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-02  | A read and a write to one uncached | serious  | The arrival compare also covers the    | test=miss, assertions A1 | covered    |
|        | line, accepted together, reach the |          | read in the macro stage, and a request | and A2, protocol models  |            |
|        | slice a cycle apart. The read's    |          | that follows a miss of its line there  |                          |            |
|        | miss is known only after its macro |          | is held. Remap-begins start only       |                          |            |
|        | stage, so the write is not held,   |          | through the start compare, and flush   |                          |            |
|        | and the line is walked twice and   |          | entries are allocated at the end of    |                          |            |
|        | lands in two ways.                 |          | the flush read's macro stage.          |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-03  | Two writes to one line have        | serious  | Writes carry a seq, the reorder buffer | test=fp, assertion A5,   | covered    |
|        | fingerprints in different slices   |          | returns completes in write order, a    | protocol models          |            |
|        | and get their FP results out of    |          | held remap-begin takes its own waiting |                          |            |
|        | order. The later write's complete  |          | entry, and the slice applies the       |                          |            |
|        | lands on the earlier remap, so a   |          | remaps of one line in seq order.       |                          |            |
|        | write is lost or a pointer is      |          |                                        |                          |            |
|        | decremented twice.                 |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-04  | A read held behind a remap is      | serious  | The egress returns a write-accepted    | test=remap and           | covered    |
|        | replayed as soon as the top's      |          | notice on every sch_wr handshake, and  | test=backpressure        |            |
|        | register takes the translated      |          | a remap entry completes only on it.    |                          |            |
|        | write. It leaves on sch_rd while   |          |                                        |                          |            |
|        | the scheduler still holds          |          |                                        |                          |            |
|        | sch_wr_ready low.                  |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-05  | With reads and remap-begins in one | serious  | A read always takes its LP half in its | test=workload on commit  | covered    |
|        | queue per slice, a read behind a   |          | arrival cycle, other accesses use the  | 968177d with             |            |
|        | remap-begin loses a cycle. The     |          | cycles that reads leave free,          | hit_latency_max 9,       |            |
|        | one-per-cycle output never         |          | remap-begins allocate without an LP    | assertion A3             |            |
|        | recovers it, and the hit latency   |          | access, and the merge orders reads by  |                          |            |
|        | drifts past 9 cycles.              |          | deadline (SP-3).                       |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-06  | A core reset clears TABLE_BASE and | serious  | CTRL.ENABLE, cleared by a core reset,  | test=reset               | covered    |
|        | the region, and the ports reopen   |          | keeps the traffic ports closed after   |                          |            |
|        | after the sweep, before software   |          | the sweep. TABLE_BASE can be written   |                          |            |
|        | has rewritten them. The first miss |          | only while ENABLE is 0.                |                          |            |
|        | walks from address 0 and later     |          |                                        |                          |            |
|        | writes back into unrelated DRAM.   |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-07  | After a core reset the responder   | serious  | The walk responder shares the core     | test=reset               | covered    |
|        | still returns walks issued before  |          | reset, the walker takes no response in |                          |            |
|        | it, and a new miss that reuses the |          | reset, and responses to ids with no    |                          |            |
|        | id takes the stale line.           |          | read outstanding are dropped.          |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-08  | FP_INVALIDATE had no path to the   | serious  | A command channel and a done channel   | test=writeback, test=fp  | covered    |
|        | slices and no completion point. A  |          | to the slices. The command stays busy  | and test=apb             |            |
|        | region of freed lines could be     |          | until every slice is done and every    |                          |            |
|        | handed out while older FP results  |          | older write has left the reorder       |                          |            |
|        | still offered those lines as       |          | buffer or the oldest of them waits for |                          |            |
|        | candidates.                        |          | a pointer that the allocator cannot    |                          |            |
|        |                                    |          | give (RF-4), and region writes while   |                          |            |
|        |                                    |          | it is busy are refused. Inserts sent   |                          |            |
|        |                                    |          | before the command are applied before  |                          |            |
|        |                                    |          | the clear (MC-2).                      |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-09  | Per-slice read buses, response     | serious  | A spine between the slice rows, the    | Spine route check (make  | covered    |
|        | channels, broadcast requests and   |          | ingress and hash in a west block, the  | toplevel-dr09) at the    |            |
|        | the 512-bit write line need 870 to |          | walker and egress in an east block,    | kit's 0.25: no overflow  |            |
|        | 1,700 wires at one cut, against    |          | response channels chained with one     | on run T8 (release 1.1,  |            |
|        | about 850 usable tracks in a 26 um |          | register per column, and a die derived | run R2). On release 1.5  |            |
|        | spine.                             |          | from the slice outline (Kokshetau-DTC  | it failed in run R7 by   |            |
|        |                                    |          | specification, section 5.2). The       | one track, and passes    |            |
|        |                                    |          | channels hold no cells, the spine's    | after the placement's    |            |
|        |                                    |          | rows stop 4.32 um short of the slices' | third round on the       |            |
|        |                                    |          | pin edges and are placed at a density  | layout of runs R9 and    |            |
|        |                                    |          | of 0.25, the slice's walk, write and   | R10 (Kokshetau-DTC runs, |            |
|        |                                    |          | reference-count pins have a span of    | spine record, section    |            |
|        |                                    |          | their own, and the top's own straps    | 10). Routed with no      |            |
|        |                                    |          | are on M3, so that their via stacks    | router marker.           |            |
|        |                                    |          | leave M4 to the buses (Kokshetau-DTC   |                          |            |
|        |                                    |          | specification, sections 5.2, 5.3). The |                          |            |
|        |                                    |          | placement is routed as the check       |                          |            |
|        |                                    |          | routes it and spread round any spine   |                          |            |
|        |                                    |          | gcell over capacity.                   |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-10  | A plain parallel CRC-64 over 512   | serious  | The hash shares terms, the top is      | make hash-count: 7,135   | still open |
|        | bits is about 16,500 XOR2, and the |          | budgeted by unit, and its planned size | cells, 487 registers and |            |
|        | named registers add about 4,600    |          | is corrected after the first           | 6,683 XOR2 equivalents,  |            |
|        | flops, so the top's estimate of    |          | synthesis.                             | a full adder's sum       |            |
|        | 17,000 instances is far short.     |          |                                        | counted as a three-input |            |
|        |                                    |          |                                        | XOR. Synthesis of the    |            |
|        |                                    |          |                                        | frozen RTL: 35,704 cells |            |
|        |                                    |          |                                        | (8,927 registers) per    |            |
|        |                                    |          |                                        | slice and 40,455 (15,626 |            |
|        |                                    |          |                                        | registers) at the top,   |            |
|        |                                    |          |                                        | against the plan's       |            |
|        |                                    |          |                                        | 23,000 and 17,000 and    |            |
|        |                                    |          |                                        | the specification's      |            |
|        |                                    |          |                                        | ceilings of 46,000 and   |            |
|        |                                    |          |                                        | 34,000. The top is over  |            |
|        |                                    |          |                                        | its ceiling (SP-4).      |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-11  | The die draws about 1.5 to 1.9     | serious  | 0.5% of the IR drop in the slice and   | Slice sign-off (run R2,  | covered    |
|        | W/mm2. A top grid fed from bumps   |          | 1.5% at the top, with sources at bump  | as S7): 0.39% (2.7 mV).  |            |
|        | 50 um apart drops about 1.3% at    |          | points at most 50 um apart per rail.   | Top sign-off (run R2,    |            |
|        | 1.6 W/mm2, so a top share of 1%    |          |                                        | grid G8) with bumps 40   |            |
|        | fails.                             |          |                                        | um apart: 1.34% VDD,     |            |
|        |                                    |          |                                        | 1.31% VSS within the     |            |
|        |                                    |          |                                        | 1.5% share; sums 1.72%   |            |
|        |                                    |          |                                        | and 1.70% against 2%.    |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-12  | When the region runs dry, writes   | minor    | tl_wr_ready falls while the pointers   | test=apb                 | covered    |
|        | keep arriving and hold remap       |          | left are no more than the writes that  |                          |            |
|        | entries while they wait for        |          | still need one.                        |                          |            |
|        | pointers. Every entry fills, and   |          |                                        |                          |            |
|        | reads stop too.                    |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| DR-13  | DFFHQx4 and DFFLQx4 have no scan   | minor    | Synthesis does not use the two flops,  | Floorplan and scan check | fixed      |
|        | version, the kit's scan flops have |          | the kit set-up allows the scan and     | of a slice layout run on |            |
|        | only QN, and the stock platform    |          | clock-gate cells, and the swap and     | an earlier copy of the   |            |
|        | bars the scan and clock-gate       |          | stitching are the project's own        | RTL, which passed all 19 |            |
|        | cells.                             |          | scripts.                               | items                    |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SR-1   | A write of D to line Y hits in FP  | serious  | The sch_cmp interface returns each     | test=fp, case SR-1 and   | covered    |
|        | on P, which an earlier write has   |          | compare result. A candidate whose line | the eight collisions,    |            |
|        | taken but not yet written, so the  |          | has not had the sch_wr handshake of    | protocol models          |            |
|        | byte compare fails. Before the     |          | its filling write is not used, and the |                          |            |
|        | data path's resend the host writes |          | write takes a fresh pointer            |                          |            |
|        | E to Y, the resend is applied      |          | (Kokshetau-DTC specification, section  |                          |            |
|        | after it, and E is lost. A read of |          | 3.9), so a compare fails only on a     |                          |            |
|        | Y meanwhile gets P.                |          | fingerprint collision. A dup write's   |                          |            |
|        |                                    |          | entry is held until its result, and on |                          |            |
|        |                                    |          | a mismatch the block sends the write   |                          |            |
|        |                                    |          | again with a reserved fresh pointer    |                          |            |
|        |                                    |          | before anything held is released.      |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SR-2   | X is in way 1, and a remap of X    | serious  | A pinned way is never evicted or       | test=remap, case SR-2,   | covered    |
|        | has hit it and waits for its FP    |          | flushed. Each install chooses its way  | assertion A2, protocol   |            |
|        | result. A fill of Y into the same  |          | from a set read made under the lane    | models                   |            |
|        | set chooses way 1, and the remap   |          | lock, with no other LP write between   |                          |            |
|        | of X then overwrites Y's dirty     |          | the read and its write.                |                          |            |
|        | mapping without a write-back. Two  |          |                                        |                          |            |
|        | misses that saw the same invalid   |          |                                        |                          |            |
|        | way fail likewise.                 |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SR-3   | A dirty victim is in neither the   | serious  | The installing entry keeps the         | test=remap, case SR-3    | covered    |
|        | cache nor an entry until the       |          | victim's key and pointer from its set  |                          |            |
|        | write-back takes over. With sch_wr |          | read's macro stage, and arriving       |                          |            |
|        | stalled, a read of the victim      |          | requests are matched on that key too.  |                          |            |
|        | walks the table, gets the stale    |          |                                        |                          |            |
|        | pointer and installs it.           |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SR-4   | With every entry of a slice in     | serious  | A read leaves the ingress in its turn  | test=ordering, case      | covered    |
|        | use, a write's remap-begin waits   |          | with the count of its slice's writes   | SR-4, at 8, 16 and 20    |            |
|        | for an entry while a later read of |          | still in the write queue up to its     | entries; test=latency,   |            |
|        | the same line, on its own channel, |          | line's youngest older write. In the    | case SP-7 read of a      |            |
|        | hits and leaves with the old       |          | slice a read that passes a begin of    | burst line; protocol     |            |
|        | pointer. The same happens when the |          | its line, or comes with a count, is    | models                   |            |
|        | begin credits run out at the       |          | parked in a held-read slot until that  |                          |            |
|        | ingress.                           |          | write's begin has allocated, and then  |                          |            |
|        |                                    |          | waits on its entry. No write numbers   |                          |            |
|        |                                    |          | are compared in the slice.             |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SR-5   | The region takes two APB writes,   | serious  | ALLOC_BASE is a shadow, and the        | test=apb, case SR-5      | covered    |
|        | and either order exposes live      |          | ALLOC_LIMIT write loads base, limit    |                          |            |
|        | lines between them. Writing the    |          | and next together in one clk cycle.    |                          |            |
|        | limit first makes the lines above  |          |                                        |                          |            |
|        | the old limit look free, and       |          |                                        |                          |            |
|        | writing the base first does the    |          |                                        |                          |            |
|        | same for a lower region.           |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SR-6   | Nothing ordered a posted table     | serious  | A walk read must return every earlier  | test=writeback, case     | covered    |
|        | write before a later walk read of  |          | walk write to its DRAM line, and walk  | SR-6                     |            |
|        | the same line. A responder that    |          | writes to one line are applied in      |                          |            |
|        | serves reads first returns the     |          | order (MC-5). The testbench's          |                          |            |
|        | pointer from before the            |          | responder delays writes and reorders   |                          |            |
|        | write-back, and the stale pointer  |          | everything else within that rule.      |                          |            |
|        | is installed.                      |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-1   | A remap whose line missed waits    | serious  | The slice compares no write numbers    | test=ordering, with a    | covered    |
|        | about 200 cycles for its walk      |          | with reads. It keeps reads and         | remap and a compare      |            |
|        | while writes to other lines are    |          | remap-begins in arrival order in a     | result each waiting      |            |
|        | accepted at one per cycle. Once    |          | kind queue, a new read matches every   | while at least 128 later |            |
|        | 128 writes have passed, the 8-bit  |          | entry of its line, a replay matches no | writes are taken.        |            |
|        | compare of a new read's wseq with  |          | remap entry, and a remap does not      | test=random seed=1 and   |            |
|        | the entry's seq reads the entry as |          | start while a released read of its     | seed=2 and               |            |
|        | newer, so the read is not held. It |          | line waits to replay (Kokshetau-DTC    | test=workload, which     |            |
|        | walks the line again and can       |          | specification, section 4.3). The one   | failed with this fault   |            |
|        | install it twice, or it returns    |          | seq compare left in the slice, of a    | on an earlier copy.      |            |
|        | the remap's pointer before the     |          | remap-complete with its entry, is an   |                          |            |
|        | remap's sch_wr. A late compare     |          | equality, and completes arrive in seq  |                          |            |
|        | result, a begin that waits long    |          | order within the reorder buffer's 32   |                          |            |
|        | for an entry, and a long-held      |          | writes.                                |                          |            |
|        | replay do the same.                |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-2   | A read waits for a lookup credit   | serious  | A write leaves the ingress only after  | test=ordering, case      | covered    |
|        | or an entry reservation. A write   |          | every read accepted before it. In the  | MC-1, at 8, 16 and 20    |            |
|        | to the same line accepted after it |          | slice a new begin allocates only after | entries, and test=remap, |            |
|        | leaves the ingress, takes a free   |          | every older read has issued, and a     | case MC-4                |            |
|        | entry, applies its remap and       |          | remap does not start while a released  |                          |            |
|        | writes the new pointer. The read   |          | read of its line waits to replay.      |                          |            |
|        | then arrives, does not match the   |          |                                        |                          |            |
|        | newer remap and returns the newer  |          |                                        |                          |            |
|        | pointer.                           |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-3   | Under the sustained workload       | serious  | The merge picks the read due 8 cycles  | test=workload on commit  | covered    |
|        | sch_rd takes a read every cycle,   |          | after its acceptance first, a late     | 968177d with             |            |
|        | so no cycle is left for a read     |          | read only in a cycle with no read due, | hit_latency_max 9 and    |            |
|        | that was held. An age-ordered      |          | and the early read then at its         | read_accepts_per_kcycle  |            |
|        | merge always picks that read       |          | deadline. A late read 64 read numbers  | 997                      |            |
|        | first, and every later hit waits   |          | old makes the ingress skip one read    |                          |            |
|        | behind it without bound            |          | acceptance. READ_CREDITS is 5, so one  |                          |            |
|        | (hit_latency_max 114). The merge   |          | slice can keep a read a cycle at 9     |                          |            |
|        | that followed sent a read first at |          | cycles.                                |                          |            |
|        | 64 read numbers, which pushed a    |          |                                        |                          |            |
|        | hit out of its window, and that    |          |                                        |                          |            |
|        | hit waited 64 read numbers in turn |          |                                        |                          |            |
|        | (112).                             |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-4   | The top keeps one buffer place per | serious  | READ_CREDITS reduced to 4 and the      | Synthesis of the frozen  | still open |
|        | slice for every response credit.   |          | other response credits to 2.           | RTL: 40,455 cells        |            |
|        | With 8 read credits and 4 on the   |          | READ_CREDITS is now 5 (SP-3), and the  | (15,626 registers) at    |            |
|        | other channels the first top       |          | walk response register adds 520 flops. | the top, above the       |            |
|        | synthesis gave about 49,800 cells  |          |                                        | ceiling                  |            |
|        | (21,500 registers), against the    |          |                                        |                          |            |
|        | planned 17,000 and the             |          |                                        |                          |            |
|        | specification's ceiling of 34,000. |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-5   | If walk_rsp_ready and              | serious  | The two readys open at the first       | None                     | fixed      |
|        | sch_cmp_ready follow CTRL.ENABLE,  |          | ENABLE after a core reset and stay     |                          |            |
|        | software that clears ENABLE and    |          | open until the next core reset, so     |                          |            |
|        | then writes LP_FLUSH waits for     |          | misses, write-backs, dup writes and an |                          |            |
|        | ever while a dirty line is cached, |          | LP_FLUSH started with ENABLE clear     |                          |            |
|        | because each write-back needs a    |          | complete (Kokshetau-DTC interface      |                          |            |
|        | level-1 walk response. Misses and  |          | specification, section 7).             |                          |            |
|        | dup writes in flight wait          |          |                                        |                          |            |
|        | likewise.                          |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-6   | After presetn rises alone, the     | minor    | The APB slave holds an access that     | test=reset, with an      | covered    |
|        | pclk side synchronizes the core    |          | starts before the core status has      | access in the first pclk |            |
|        | status again, and an access whose  |          | passed its synchronizer with pready    | cycle after each APB     |            |
|        | access phase starts within about   |          | low, and serves it afterwards.         | reset                    |            |
|        | four pclk cycles completes with    |          |                                        |                          |            |
|        | pslverr and prdata 0 although the  |          |                                        |                          |            |
|        | core is ready.                     |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-7   | Under the sustained workload each  | serious  | Reads pass waiting writes at the top   | test=latency, case SP-7  | still open |
|        | write holds an entry of its LP     |          | and waiting begins in the slice,       | (16, 24 and 40 writes to |            |
|        | slice for about 40 cycles, about 5 |          | whatever their lines (Kokshetau-DTC    | one slice), case SP-7    |            |
|        | entries per slice on average. A    |          | specification, sections 3.8 and 4.3).  | read of a burst line (16 |            |
|        | burst of writes to one slice (15   |          | A read behind a write of its line      | and 24 writes with a     |            |
|        | of about 55 writes in              |          | leaves with the count of begins it     | read of the last line,   |            |
|        | test=workload seed 27) fills its   |          | must wait for, is recorded behind      | and 26 writes with seven |            |
|        | 16 entries, a remap-begin waits    |          | those begins' places in the slice's    | reads of their lines),   |            |
|        | for two free ones, and the hits    |          | arrival order and is parked in one of  | cases SP-7 parked reads  |            |
|        | behind it in arrival order wait    |          | 32 held-read slots (section 4.5). A    | fill the slots (24 and   |            |
|        | too (seed 2: 58 cycles, seed 27:   |          | begin leaves two entries free, and     | 40 writes with a read of |            |
|        | 14). On the RTL of commit 3b4f184  |          | reads that pass it are limited by the  | each), SP-7 late reads   |            |
|        | a read of a burst line did the     |          | entries they take. Replays and fills   | fill the read buffer and |            |
|        | same. On the RTL of commit 9b834a9 |          | return on a late credit of their own   | SP-7 replays delay later |            |
|        | sixteen reads sent ahead of a      |          | (section 3.11), a replay takes the     | hits (6 and 24 writes),  |            |
|        | begin that had no credit took      |          | read lane only from a new read that    | at 8, 16 and 20 entries; |            |
|        | every held-read slot, the next     |          | cannot issue (section 4.2), and a new  | test=remap, replay-bound |            |
|        | read then held that begin in the   |          | read loses its lane for one cycle at   | case; test=ordering,     |            |
|        | arrival order and the slice hung,  |          | most. The FP queue counts the reorder  | case O2 sixteen parked   |            |
|        | parked reads of 24 burst lines     |          | buffer's 32 writes from its own issue, | reads; test=random, case |            |
|        | held the hits of every slice for   |          | so a late FP result does not close     | O2 hot lines of one      |            |
|        | up to 164 cycles, and their        |          | tl_wr_ready. None yet for more than 32 | slice; test=workload     |            |
|        | replays filled the top's read      |          | held reads in one slice: the next read | over seeds 1 to 40;      |            |
|        | buffer of their slice so that its  |          | of that slice waits for a slot and the | test=held_burst, case    |            |
|        | later hits took 17 to 19 cycles.   |          | reads of every slice wait behind it.   | SP-7 more than 32 held   |            |
|        | On the RTL of commit ed1330d each  |          | Holding every read that the read       | reads, fails at 8 and 20 |            |
|        | replay took a lane cycle from a    |          | window allows would take up to 128     | entries (listed miss)    |            |
|        | slice that took a read every       |          | slots, each with 57 bits of key, tag   |                          |            |
|        | cycle, so its later hits took up   |          | and read number: about 5,500           |                          |            |
|        | to 14 cycles, and a slice that     |          | flip-flops more than 32 slots, against |                          |            |
|        | held 32 reads stopped the reads of |          | 427 cells of headroom under the        |                          |            |
|        | every slice.                       |          | slice's ceiling of 46,000 synthesized  |                          |            |
|        |                                    |          | cells.                                 |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| SP-8   | A held read needs a cycle of       | minor    | None for the rate. The skipped read    | test=latency, case SP-7  | still open |
|        | sch_rd, but the hits around it     |          | acceptance of SP-3 (O39) makes the     | late reads fill the read |            |
|        | leave only one cycle of slack      |          | free cycles, so the read rate falls a  | buffer (hits of the      |            |
|        | between 8 and 9 cycles. Where two  |          | little while reads are held. Replays   | slice stay at 8 or 9     |            |
|        | held reads overlap, the second     |          | and fills wait for those cycles on a   | cycles); the read rate   |            |
|        | finds no free cycle, so one read   |          | late credit and place of their own     | is not measured with     |            |
|        | and one write per cycle cannot     |          | (Kokshetau-DTC specification, section  | held reads               |            |
|        | both hold with held reads present. |          | 3.11), and a replay takes the read     |                          |            |
|        |                                    |          | lane only from a new read that cannot  |                          |            |
|        |                                    |          | issue (section 4.2), so they do not    |                          |            |
|        |                                    |          | delay the later hits of their slice.   |                          |            |
|        |                                    |          | While new reads reach a slice every    |                          |            |
|        |                                    |          | cycle, its replays wait until the read |                          |            |
|        |                                    |          | window stops tl_rd_ready (O36), which  |                          |            |
|        |                                    |          | lowers the read rate further. The      |                          |            |
|        |                                    |          | workload's reads and writes share no   |                          |            |
|        |                                    |          | line, so it holds no read and gives    |                          |            |
|        |                                    |          | 1000 reads per 1,000 cycles in each of |                          |            |
|        |                                    |          | seeds 1 to 40 without showing this     |                          |            |
|        |                                    |          | case.                                  |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-1   | A read waits for a lookup credit   | serious  | OLDER_READ_FIRST. Built in a wider     | test=ordering, case      | covered    |
|        | or an entry while a write to its   |          | form. The ingress holds every write    | MC-1, protocol models    |            |
|        | line accepted after it leaves the  |          | behind older reads, the slice lets a   |                          |            |
|        | ingress and allocates its remap    |          | begin allocate only after every older  |                          |            |
|        | entry. The read then does not      |          | read has issued, and a remap does not  |                          |            |
|        | match the newer entry, misses and  |          | start while a released read of its     |                          |            |
|        | takes a second entry for the line. |          | line waits to replay.                  |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-2   | An FP insert still in the slice's  | serious  | INSERTS_BEFORE_CLEAR. Built. The slice | test=fp, case MC-2,      | covered    |
|        | queue is applied after             |          | writes the inserts queued when the     | protocol models          |            |
|        | FP_INVALIDATE has cleared its set, |          | command arrives before it clears,      |                          |            |
|        | so a pointer handed out before the |          | later inserts wait for the clear, and  |                          |            |
|        | command is still a candidate after |          | every insert sent before the CMD write |                          |            |
|        | the command ends.                  |          | is queued by then.                     |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-3   | A remap-begin of a dirty line      | serious  | PIN_BY_KEY. Not built. Instead a begin | test=remap, case MC-3,   | fixed      |
|        | allocates, and before its LP read  |          | allocates without an LP access, and    | which cannot see whether |            |
|        | a fill of another line of the set  |          | its start repeats the compare, victim  | the begin had allocated  |            |
|        | evicts the line, which nothing     |          | keys included, in the cycle of its LP  | before the install's set |            |
|        | pins yet. The remap misses, two    |          | read and never while an install or     | read                     |            |
|        | entries hold the line, and the     |          | flush holds the lane. The models do    |                          |            |
|        | remap's walk returns the stale     |          | not check this rule.                   |                          |            |
|        | table pointer.                     |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-4   | A held read is released into the   | serious  | OLDER_READ_FIRST, replay part. Built.  | test=remap, case MC-4,   | covered    |
|        | replay queue by an older entry of  |          | A remap does not start while a         | protocol models          |            |
|        | its line while a newer write's     |          | released read of its line is ready or  |                          |            |
|        | remap-begin allocates, or a        |          | in replay, and a replay matches no     |                          |            |
|        | waiting remap of the line starts   |          | remap entry.                           |                          |            |
|        | again. The replay then sees the    |          |                                        |                          |            |
|        | newer remap and returns its        |          |                                        |                          |            |
|        | pointer.                           |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-5   | LP_FLUSH writes line X back with   | serious  | TABLE_WRITES_IN_ORDER. A duty of the   | test=writeback, case     | covered    |
|        | P1, a later eviction writes it     |          | walk responder (Kokshetau-DTC          | MC-5                     |            |
|        | back with P2, and a responder that |          | interface specification, section 5.3). |                          |            |
|        | applies the two posted writes out  |          | The block sends the walk writes of one |                          |            |
|        | of order leaves P1 in the table.   |          | host line from one slice, in order.    |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-6   | A replay waits for a free entry,   | serious  | REPLAY_BLOCKS_OWN_LINE. Not built, and | test=ordering, case      | covered    |
|        | every remap that is ready to apply |          | neither is the global rule that it     | MC-6, which checks       |            |
|        | waits for the replay queue, and    |          | replaced. No apply waits for replays,  | liveness only            |            |
|        | the last entry is a fill that      |          | a start waits instead for pending      |                          |            |
|        | waits for a way pinned by a        |          | replays of its line, and a begin       |                          |            |
|        | waiting remap. Nothing completes.  |          | leaves one entry free for reads and    |                          |            |
|        |                                    |          | replays. The models do not check this  |                          |            |
|        |                                    |          | rule.                                  |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-7   | The flush allocates its write-back | serious  | FLUSH_IN_MACRO_STAGE. The allocation   | test=writeback, case     | covered    |
|        | entry in the cycle it reads dirty  |          | at the end of the macro stage, with an | MC-7                     |            |
|        | line X, and a remap-begin of X     |          | entry reserved at the read, is built.  |                          |            |
|        | that arrives in that cycle does    |          | The hold of a same-cycle request is    |                          |            |
|        | not see it, so two entries hold X. |          | not. A same-cycle begin is caught by   |                          |            |
|        |                                    |          | its start compare, and a same-cycle    |                          |            |
|        |                                    |          | read hits.                             |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-8   | An entry releases its held reads   | serious  | SAME_CYCLE_RELEASE. Built for held     | test=remap, case MC-8    | covered    |
|        | in the cycle a read of its line is |          | reads and waiting remaps, which see a  |                          |            |
|        | compared with it. The read is held |          | release in its own cycle and in the    |                          |            |
|        | on the entry after the release and |          | next. Dropping the late check as an    |                          |            |
|        | waits for ever.                    |          | injected fault was caught only by a    |                          |            |
|        |                                    |          | random slice-level run.                |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| MC-9   | Between the flush's read of dirty  | serious  | FLUSH_TAKES_LOCK. Built. The flush     | test=writeback, case     | covered    |
|        | line X and its clean write, a fill |          | locks the whole auxiliary lane from    | MC-9                     |            |
|        | takes X's way and keeps X as its   |          | its read to its clean write.           |                          |            |
|        | victim. Two write-backs then hold  |          |                                        |                          |            |
|        | X, and the clean write puts X back |          |                                        |                          |            |
|        | over the fill.                     |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| RF-1   | Writes W1 and W2 of line L wait    | serious  | A new begin follows a read miss of its | test=ordering, case O6   | covered    |
|        | behind L's write-back, together    |          | line in the macro stage only while no  | chain behind a read      |            |
|        | with a held read R of L. R replays |          | remap of the line waits. Otherwise it  | miss, at 16, 8 and 20    |            |
|        | and misses, and W2's begin arrives |          | joins the youngest waiting remap       | entries                  |            |
|        | while R is in the macro stage. W2  |          | (Kokshetau-DTC specification, section  |                          |            |
|        | joins R instead of W1, which waits |          | 4.4). A start skips every waiting      |                          |            |
|        | at the end of L's chain. W1's      |          | entry, and a new read already prefers  |                          |            |
|        | start then finds R's entry with a  |          | a waiting remap, so neither needs the  |                          |            |
|        | successor already set and waits on |          | rule.                                  |                          |            |
|        | an unrelated entry, so W2 leaves   |          |                                        |                          |            |
|        | on sch_wr before W1 (Kokshetau-DTC |          |                                        |                          |            |
|        | interface specification, O6).      |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| RF-2   | A freed line P that still holds    | serious  | An inserted pointer is kept in the     | test=fp, case fresh      | covered    |
|        | bytes O is given back after        |          | reorder buffer until its filling write | line, at 16, 8 and 20    |            |
|        | FP_INVALIDATE. A write of D, with  |          | has been taken on sch_wr, and a hit on | entries                  |            |
|        | the fingerprint of O, to an        |          | a kept pointer takes a fresh pointer   |                          |            |
|        | uncached line X takes P and waits  |          | without an insert (Kokshetau-DTC       |                          |            |
|        | for its walks. A write of O to a   |          | specification, section 3.9).           |                          |            |
|        | cached line Y hits P, is compared  |          |                                        |                          |            |
|        | with O before D is written, and    |          |                                        |                          |            |
|        | matches, so Y names a line that    |          |                                        |                          |            |
|        | holds D.                           |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| RF-3   | LP_FLUSH_BUSY fell once the        | serious  | The register file starts a drain in    | test=writeback, case     | covered    |
|        | slices' write-backs had left the   |          | the walker when the last slice reports | flush walks taken, at    |            |
|        | slices, while walk writes of the   |          | done and clears LP_FLUSH_BUSY at its   | 16, 8 and 20 entries     |            |
|        | flush still waited in the walker.  |          | end. The walker counts down the walks  |                          |            |
|        | A core reset then lost them, and   |          | it held in each source buffer, waits   |                          |            |
|        | those lines kept older pointers in |          | for the column stages and then counts  |                          |            |
|        | the table.                         |          | down its port stage (Kokshetau-DTC     |                          |            |
|        |                                    |          | specification, section 3.6).           |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| RF-4   | FP_INVALIDATE waited for every     | serious  | The drain also ends when the oldest    | test=apb, cases          | covered    |
|        | older write to retire. With a      |          | older write waits for a pointer that   | invalidate pointer wait, |            |
|        | region smaller than the            |          | the allocator cannot give. The older   | flush invalidate pointer |            |
|        | reservations the surplus writes    |          | writes that retire later drop their FP | wait (CMD 3, and CMD 1   |            |
|        | waited for a pointer, no region    |          | candidate, and a hit among them takes  | then 2) and flush        |            |
|        | could be loaded while FP_INV_BUSY  |          | a fresh pointer with no FP insert. The | compare pointer wait, at |            |
|        | was 1, and the command never       |          | same wait, or a failed compare that    | 16, 8 and 20 entries     |            |
|        | ended. The same hang followed when |          | waits for a pointer, ends FP_INV_BUSY  |                          |            |
|        | FP_INVALIDATE was written with     |          | while the command is still pending     |                          |            |
|        | LP_FLUSH or while it was busy,     |          | behind LP_FLUSH, and every candidate   |                          |            |
|        | because the flush sweep waited on  |          | is then dropped until the clear's      |                          |            |
|        | the dirty ways that the waiting    |          | drain has passed its mark              |                          |            |
|        | writes, or dup writes whose failed |          | (Kokshetau-DTC specification, section  |                          |            |
|        | compares waited for a pointer, had |          | 3.6).                                  |                          |            |
|        | pinned, and the early end applied  |          |                                        |                          |            |
|        | only after the clear.              |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| RF-5   | scan_mode was documented as        | minor    | The term is removed, so the            | None. No testbench case  | fixed      |
|        | bypassing the reset synchronizers, |          | synchronizer is the same in every      | can fail, because the    |            |
|        | but the synchronizer ANDed stage2  |          | mode, and the shift crossing entry is  | behaviour did not        |            |
|        | with (async_rst_n | ~scan_mode),   |          | the reset scheme of func.              | change, and the sign-off |            |
|        | which equals stage2 in every mode, |          |                                        | crossing check searches  |            |
|        | and the shift-mode crossing entry  |          |                                        | func only.               |            |
|        | said that the resets were timed as |          |                                        |                          |            |
|        | inputs.                            |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+
| RF-6   | LP_FLUSH_BUSY fell before a dirty  | serious  | From the command's arrival until the   | test=writeback, case     | covered    |
|        | victim's write-back had sent its   |          | sweep has passed its last set, every   | flush victim taken, at   |            |
|        | walk write. A slice counted only   |          | entry that holds a write-back or a     | 16, 8 and 20 entries     |            |
|        | the write-backs that its sweep     |          | dirty victim is marked, and the slice  |                          |            |
|        | allocated, and the install had     |          | reports done once no marked entry is   |                          |            |
|        | written the victim's way clean, so |          | left. Their walk writes have then left |                          |            |
|        | the sweep passed it. With the      |          | the slice, so the walker's drain       |                          |            |
|        | write-back's level-1 walk read     |          | counts them (Kokshetau-DTC             |                          |            |
|        | answered 1,200 cycles late, a core |          | specification, section 4.7).           |                          |            |
|        | reset after LP_FLUSH_BUSY read 0   |          |                                        |                          |            |
|        | left the line's older pointer in   |          |                                        |                          |            |
|        | the table. A read during the flush |          |                                        |                          |            |
|        | that evicted a line dirty at the   |          |                                        |                          |            |
|        | command did the same.              |          |                                        |                          |            |
+--------+------------------------------------+----------+----------------------------------------+--------------------------+------------+

2 Found sound
=============

The review found the following parts of the architecture sound by calculation: the address split and entry widths, the walk id width, the macro mapping and orientations, the per-slice access rates, the 8-cycle read-hit register count and the cycle-4 read path (about 700 ps of 1,210 ps at SS), the MSHR compare timing (about 480 ps before the victim keys were added), the hash timing, the port budgets against registered ports, the hold budget at the macro pins, the slice area at 56% and its macro columns, the die-edge pin counts, the APB reset alone with an access in flight, the pclk and clk crossings, the reset synchronizers and test cells, and the initialization sweep.
