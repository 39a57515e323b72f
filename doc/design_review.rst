============================
Kokshetau-DTC design review
============================

1 Findings
==========

The architecture was reviewed against the requirements before design work began, by reviewers who had no part in it. They worked concrete cases through it by reading and by small calculations and ran no flow. A second reading of the architecture found six more cases (SR-1 to SR-6), and two more cases (SP-1 and SP-2) were found while the specification was written. The fixes of the DR and SR cases are part of Kokshetau-DTC specification and Kokshetau-DTC interface specification.

None of the tests or runs named below has been run yet, so every row is open. A row becomes covered when its test passes on the design and the run is recorded. The run names are those of the testbench, and the other entries are runs of the flow.

The following table gives each case, its severity, its fix and the test or run that covers it.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| Id     | Failing case                         | Severity | Fix or reason for none               | Covered by                 | Status |
+========+======================================+==========+======================================+============================+========+
| DR-01  | Sets are full of dirty lines, and    | serious  | The filling or remapping entry       | mshr_stress (sets filled   | open   |
|        | misses to new lines take every entry |          | becomes its victim's write-back once | dirty, 64 missing writes   |        |
|        | of one slice. Each fill then needs a |          | its own work is done, so an install  | and 16 missing reads to    |        |
|        | second entry for its victim's        |          | never needs a free entry.            | slice 0 with 200-cycle     |        |
|        | write-back, none is free, and both   |          |                                      | walks, all done within     |        |
|        | request ports stay closed for good.  |          |                                      | 5,000 cycles), protocol    |        |
|        |                                      |          |                                      | models                     |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-02  | A read and a write to one uncached   | serious  | The arrival compare also covers the  | ordering (same-cycle read  | open   |
|        | line, accepted together, reach the   |          | request in the macro stage, and a    | and write to an uncached   |        |
|        | slice a cycle apart. The read's miss |          | request that follows a miss or remap | line, then reads),         |        |
|        | is known only after its macro stage, |          | of its line there is held.           | assertions A1 and A2,      |        |
|        | so the write is not held, and the    |          | Remap-begins allocate on arrival,    | protocol models            |        |
|        | line is walked twice and lands in    |          | and flush entries when their word is |                            |        |
|        | two ways.                            |          | read.                                |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-03  | Two writes to one line have          | serious  | Writes carry a seq, the top returns  | ordering (the first        | open   |
|        | fingerprints in different slices and |          | FP results in write order, a held    | write's FP result stalled  |        |
|        | get their FP results out of order.   |          | remap-begin takes its own waiting    | three cycles, then a read  |        |
|        | The later write's complete lands on  |          | entry, and the slice applies the     | and a count balance),      |        |
|        | the earlier remap, so a write is     |          | remaps of one line in seq order.     | assertion A5, protocol     |        |
|        | lost or a pointer is decremented     |          |                                      | models                     |        |
|        | twice.                               |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-04  | A read held behind a remap is        | serious  | The egress returns a write-accepted  | remap_hold (sch_wr_ready   | open   |
|        | replayed as soon as the top's        |          | notice on every sch_wr handshake,    | low for 20 to 30 cycles),  |        |
|        | register takes the translated write. |          | and a remap entry completes only on  | backpressure               |        |
|        | It leaves on sch_rd while the        |          | it.                                  |                            |        |
|        | scheduler still holds sch_wr_ready   |          |                                      |                            |        |
|        | low.                                 |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-05  | With reads and remap-begins in one   | serious  | A read always takes its LP half in   | workload                   | open   |
|        | queue per slice, a read behind a     |          | its arrival cycle, other accesses    | (hit_latency_max),         |        |
|        | remap-begin loses a cycle. The       |          | use the cycles that reads leave      | hit_latency, assertion A3  |        |
|        | one-per-cycle output never recovers  |          | free, remap-begins allocate on       |                            |        |
|        | it, and the hit latency drifts past  |          | arrival, and the read merge is       |                            |        |
|        | 9 cycles.                            |          | age-ordered.                         |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-06  | A core reset clears TABLE_BASE and   | serious  | CTRL.ENABLE, cleared by a core       | resets (core reset in      | open   |
|        | the region, and the ports reopen     |          | reset, keeps the traffic ports       | traffic with tl_rd_valid   |        |
|        | after the sweep, before software has |          | closed after the sweep. TABLE_BASE   | held high, no transfer or  |        |
|        | rewritten them. The first miss walks |          | can be written only while ENABLE is  | walk before ENABLE, first  |        |
|        | from address 0 and later writes back |          | 0.                                   | read checked)              |        |
|        | into unrelated DRAM.                 |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-07  | After a core reset the responder     | serious  | The walk responder shares the core   | resets (core reset with 20 | open   |
|        | still returns walks issued before    |          | reset, the walker takes no response  | or more walks outstanding  |        |
|        | it, and a new miss that reuses the   |          | in reset, and responses to ids with  | and responses out of       |        |
|        | id takes the stale line.             |          | no read outstanding are dropped.     | order)                     |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-08  | FP_INVALIDATE had no path to the     | serious  | A command channel and a done channel | writeback_cmds             | open   |
|        | slices and no completion point. A    |          | to the slices. The command stays     | (FP_INVALIDATE and a       |        |
|        | region of freed lines could be       |          | busy until every slice is done and   | region write back to back  |        |
|        | handed out while older FP results    |          | every older FP result has been used, | in traffic), alloc_region  |        |
|        | still offered those lines as         |          | and region writes while it is busy   |                            |        |
|        | candidates.                          |          | are refused.                         |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-09  | Per-slice read buses, response       | serious  | A 42 um spine, the ingress and hash  | global route of the top    | open   |
|        | channels, broadcast requests and the |          | in a west block, the walker and      | (DR-09), with zero         |        |
|        | 512-bit write line need 870 to 1,700 |          | egress in an east block, response    | overflow on M4 and M6 in   |        |
|        | wires at one cut, against about 850  |          | channels chained with one register   | the spine and a count of   |        |
|        | usable tracks in a 26 um spine.      |          | per column, and a die of about 538 x | nets crossing each column  |        |
|        |                                      |          | 269 um.                              | boundary                   |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-10  | A plain parallel CRC-64 over 512     | serious  | The hash shares terms (about 8,000   | synthesis of the hash      | open   |
|        | bits is about 16,500 XOR2, and the   |          | XOR2), the top is budgeted by unit,  | (DR-10), and the cell      |        |
|        | named registers add about 4,600      |          | and its planned size is corrected    | counts of both levels at   |        |
|        | flops, so the top's estimate of      |          | after the first synthesis.           | the first synthesis        |        |
|        | 17,000 instances is far short.       |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-11  | The die draws about 1.5 to 1.9       | serious  | 0.5% of the IR drop in the slice and | IR drop run (DR-11, next   | open   |
|        | W/mm2. A top grid fed from bumps 50  |          | 1.5% at the top, with sources at     | stage)                     |        |
|        | um apart drops about 1.3% at 1.6     |          | bump points at most 50 um apart per  |                            |        |
|        | W/mm2, so a top share of 1% fails.   |          | rail.                                |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-12  | When the region runs dry, writes     | minor    | tl_wr_ready falls while the pointers | alloc_region (ALLOC_LIMIT  | open   |
|        | keep arriving and hold remap entries |          | left are no more than the writes     | = ALLOC_BASE + 10 with     |        |
|        | while they wait for pointers. Every  |          | that still need one.                 | mixed traffic, reads keep  |        |
|        | entry fills, and reads stop too.     |          |                                      | their rate)                |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| DR-13  | DFFHQx4 and DFFLQx4 have no scan     | minor    | Synthesis does not use the two       | floorplan and scan check   | open   |
|        | version, the kit's scan flops have   |          | flops, the kit set-up allows the     | script (DR-13)             |        |
|        | only QN, and the stock platform bars |          | scan and clock-gate cells, and the   |                            |        |
|        | the scan and clock-gate cells.       |          | swap and stitching are the project's |                            |        |
|        |                                      |          | own scripts.                         |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SR-1   | A write of D to line Y hits in FP on | serious  | The sch_cmp interface returns each   | fp_writes (mismatch, with  | open   |
|        | P, which an earlier write has taken  |          | compare result. A dup write's entry  | a write and a read to the  |        |
|        | but not yet written, so the byte     |          | is held until its result, and on a   | same line before the       |        |
|        | compare fails. Before the data       |          | mismatch the block sends the write   | result), ordering,         |        |
|        | path's resend the host writes E to   |          | again with a reserved fresh pointer  | protocol models            |        |
|        | Y, the resend is applied after it,   |          | before anything held is released.    |                            |        |
|        | and E is lost. A read of Y meanwhile |          |                                      |                            |        |
|        | gets P.                              |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SR-2   | X is in way 1, and a remap of X has  | serious  | A pinned way is never evicted or     | mshr_stress and ordering   | open   |
|        | hit it and waits for its FP result.  |          | flushed. Each install chooses its    | (two misses to one set,    |        |
|        | A fill of Y into the same set        |          | way from a set read immediately      | all four ways pinned),     |        |
|        | chooses way 1, and the remap of X    |          | before its write, with no other      | assertion A4, protocol     |        |
|        | then overwrites Y's dirty mapping    |          | write to the set in between.         | models                     |        |
|        | without a write-back. Two misses     |          |                                      |                            |        |
|        | that saw the same invalid way fail   |          |                                      |                            |        |
|        | likewise.                            |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SR-3   | A dirty victim is in neither the     | serious  | The installing entry keeps the       | writeback_cmds (sch_wr     | open   |
|        | cache nor an entry until the         |          | victim's key and pointer from the    | stalled for 300 cycles,    |        |
|        | write-back takes over. With sch_wr   |          | install cycle, and arriving requests | then a read of the         |        |
|        | stalled, a read of the victim walks  |          | are matched on that key too.         | victim), backpressure      |        |
|        | the table, gets the stale pointer    |          |                                      |                            |        |
|        | and installs it.                     |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SR-4   | With every entry of a slice in use,  | serious  | A read leaves the ingress only after | mshr_stress (every entry   | open   |
|        | a write's remap-begin waits for an   |          | every earlier write has left. In the | in use, a write and then a |        |
|        | entry while a later read of the same |          | slice, reads newer than a waiting    | read of a cached line),    |        |
|        | line, on its own channel, hits and   |          | remap-begin wait too.                | ordering, protocol models  |        |
|        | leaves with the old pointer. The     |          |                                      |                            |        |
|        | same happens when the begin credits  |          |                                      |                            |        |
|        | run out at the ingress.              |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SR-5   | The region takes two APB writes, and | serious  | ALLOC_BASE is a shadow, and the      | alloc_region (regions      | open   |
|        | either order exposes live lines      |          | ALLOC_LIMIT write loads base, limit  | above and below the old    |        |
|        | between them. Writing the limit      |          | and next together in one clk cycle.  | one while traffic runs)    |        |
|        | first makes the lines above the old  |          |                                      |                            |        |
|        | limit look free, and writing the     |          |                                      |                            |        |
|        | base first does the same for a lower |          |                                      |                            |        |
|        | region.                              |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SR-6   | Nothing ordered a posted table write | serious  | A walk read must return every        | writeback_cmds, random,    | open   |
|        | before a later walk read of the same |          | earlier walk write to its DRAM line. | ordering                   |        |
|        | line. A responder that serves reads  |          | The testbench's responder delays     |                            |        |
|        | first returns the pointer from       |          | writes and reorders everything else  |                            |        |
|        | before the write-back, and the stale |          | within that rule.                    |                            |        |
|        | pointer is installed.                |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SP-1   | A remap whose line missed waits      | serious  | None yet. The rule must be settled   | mshr_stress or random with | open   |
|        | about 200 cycles for its walk while  |          | in the RTL, for example by marking   | walks longer than 128      |        |
|        | writes to other lines complete at    |          | an entry older than every read once  | cycles and a write on      |        |
|        | one per cycle. Once 128 writes have  |          | the write counter has moved 64 past  | every cycle (to be added)  |        |
|        | passed, the 8-bit compare of a new   |          | its seq.                             |                            |        |
|        | read's wseq with the entry's seq     |          |                                      |                            |        |
|        | reads the entry as newer, so the     |          |                                      |                            |        |
|        | read is not held. It walks the line  |          |                                      |                            |        |
|        | again and can install it twice, or   |          |                                      |                            |        |
|        | it returns the remap's pointer       |          |                                      |                            |        |
|        | before the remap's sch_wr. A late    |          |                                      |                            |        |
|        | compare result has the same effect.  |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+
| SP-2   | A read waits for a lookup credit or  | serious  | None yet. For example, a write could | mshr_stress or ordering    | open   |
|        | for an entry reservation, because    |          | leave the ingress only after every   | with every entry busy, a   |        |
|        | every entry of its slice is busy. A  |          | earlier read, and a remap-begin      | read and then a write to   |        |
|        | write to the same line accepted      |          | could allocate only after the older  | one cached line (to be     |        |
|        | after it leaves the ingress, takes   |          | reads in its slice have entered the  | added)                     |        |
|        | the next free entry, applies its     |          | macro stage.                         |                            |        |
|        | remap and writes the new pointer.    |          |                                      |                            |        |
|        | The read then arrives, does not      |          |                                      |                            |        |
|        | match the newer remap, and returns   |          |                                      |                            |        |
|        | the newer pointer, whose write was   |          |                                      |                            |        |
|        | accepted after it.                   |          |                                      |                            |        |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+--------+

2 Found sound
=============

The review found the following parts of the architecture sound by calculation: the address split and entry widths, the walk id width, the macro mapping and orientations, the per-slice access rates, the 8-cycle read-hit register count and the cycle-4 read path (about 700 ps of 1,210 ps at SS), the MSHR compare timing (about 480 ps before the victim keys were added), the hash timing, the port budgets against registered ports, the hold budget at the macro pins, the slice area at 56% and its macro columns, the die-edge pin counts, the APB reset alone with an access in flight, the pclk and clk crossings, the reset synchronizers and test cells, and the initialization sweep.
