==================================
Kokshetau-DTC verification
==================================

1 Testbench
===========

The testbench dtc_tb drives every port of dtc_top (instance dut) and checks every output against a reference model of the visible behaviour given in Kokshetau-DTC interface specification. It is self-checking. Each run ends with the line BENCH PASS, or with BENCH FAIL and the first error after the errors that were found. It runs in Verilator (--binary --timing) and in the project's simulator, uses no DPI, writes no file, overrides no parameter and reads only the ports of dut. The slices are tested where they stand, through the top.

The bench is built from the files in the following table, in compile order.

+---------------------------+--------------------------------------------------------------+
| File                      | Content                                                      |
+===========================+==============================================================+
| model/dtc_ref_pkg.sv      | Reference model: fingerprint, DRAM table, requests in        |
|                           | flight, storage lines, allocator and FP history, reference-  |
|                           | count updates                                                |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_pkg.sv          | Shared state: random numbers, settings, request queues, walk |
|                           | responder and APB queues, error reporting                    |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_host.sv         | tl_rd and tl_wr drivers                                      |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_sched.sv        | Readies of sch_rd, sch_wr and sch_rc, and the sch_cmp driver |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_walk.sv         | Walk responder over the DRAM table                           |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_apb.sv          | APB requester on pclk                                        |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_monitor.sv      | Port monitor and scoreboard                                  |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb_test.sv         | Test program (one class, one task per run)                   |
+---------------------------+--------------------------------------------------------------+
| tb/dtc_tb.sv              | Top: clocks, resets, dut, agents, watchdog and verdict       |
+---------------------------+--------------------------------------------------------------+

A run is chosen with +test=NAME and, for the random runs, +seed=N. The clk period is taken from +period_ns (1.25 ns by default) and pclk runs at 10 ns, started 3.3 ns after time zero so that no edge of the two clocks coincides. Both resets are low from time zero. rst_n is held for at least 24 clk cycles and presetn for 5 pclk cycles, and every later assertion and release falls between clock edges. +trace prints one line per transfer on every traffic port for debugging.

2 Agents
========

2.1 Host
--------

The host drivers offer the requests queued by the test program, one read and one write per cycle at most, with optional random gaps. A request stays on the port with its payload unchanged until it is taken, including across a core reset. Tags rotate over the 4,096 values and skip those still in flight.

2.2 Scheduler and data path
---------------------------

sch_rd_ready, sch_wr_ready and sch_rc_ready are driven high in a set percentage of cycles, and the test program can hold each of them low. The data path keeps the bytes of every storage line. A translated write with dup low writes the write's line into its pointer at the sch_wr handshake. A translated write with dup high is compared at its handshake with the bytes of the candidate line, and the result is returned on sch_cmp in the order of those handshakes, after a random delay and with random gaps.

2.3 Walk responder
------------------

The responder holds the DRAM image of both table levels. It answers each walk read with the whole line after a random latency (1 to 40 cycles by default, 150 to 250 or more in the runs that need slow walks) and returns due responses in random order. A walk write is posted and lands after a random delay of up to 40 cycles. A walk read first applies every posted write to its line that was taken before it, so it returns each of them, as Kokshetau-DTC interface specification, section 5.3 requires. When rst_n falls the responder drops every read in flight and lets the posted writes land. It also checks that a walk id is not reused before its response, that a read goes to a level-2 line of the table or to the level-1 line of an accepted request, and that a write goes to a level-2 line.

2.4 APB
-------

The APB requester serves the register accesses of the test program one at a time, with a setup phase in the pclk cycle after the request and an access phase that waits up to 16 pclk cycles for pready. An access cut by presetn ends without a response.

3 Reference model and checks
============================

The table is built by the test program in the model's DRAM image before ENABLE is set. Each host line then has a pointer from the table, and every accepted write moves it. The model does not predict which FP candidate or fresh pointer a write receives. It learns the new pointer from sch_wr and checks that the pointer is legal, and it checks every other output against the line map. The following table gives the checks.

+------------------------+--------------------------------------------------------------+
| Subject                | Check                                                        |
+========================+==============================================================+
| Translated read        | The pointer equals the line's pointer after every write      |
|                        | accepted before the read (a write in the same cycle comes    |
|                        | after it), unmapped equals (pointer = 0), the tag matches a  |
|                        | read in flight, and the sch_rd handshake comes after the     |
|                        | last sch_wr handshake (and for a dup write its match) of     |
|                        | that write.                                                  |
+------------------------+--------------------------------------------------------------+
| Translated write       | Each write sends once, or twice after a failed compare, the  |
|                        | second time with dup low. A write's first send follows the   |
|                        | completion of the earlier write to its line. A unique write  |
|                        | never comes out as a candidate.                              |
+------------------------+--------------------------------------------------------------+
| Fresh pointer          | Not 0, inside a loaded region, and not handed out twice      |
|                        | unless a region covering it was loaded after the first       |
|                        | write took it. At rest the fresh pointers of the newest      |
|                        | region are exactly [ALLOC_BASE, ALLOC_NEXT).                 |
+------------------------+--------------------------------------------------------------+
| FP candidate           | Taken as fresh by an earlier-accepted FP miss or unique      |
|                        | write whose fingerprint agrees in bits [40:0], and not       |
|                        | inserted before an FP_INVALIDATE that finished before the    |
|                        | write was accepted. Re-sent pointers are never candidates.   |
+------------------------+--------------------------------------------------------------+
| Reference count        | Every update matches the {inc new, dec old} of one write or  |
|                        | of one failed compare, none is empty, and none is left over  |
|                        | at rest. At rest the net count of every pointer equals the   |
|                        | change of the line map.                                      |
+------------------------+--------------------------------------------------------------+
| Table                  | After LP_FLUSH and the walk writes, the table word of every  |
|                        | line written since the last core reset holds the line's      |
|                        | pointer.                                                     |
+------------------------+--------------------------------------------------------------+
| Port protocol          | Output valid and payload stay stable until the transfer.     |
|                        | From the fourth cycle of a core reset until ENABLE is        |
|                        | written, every output valid and tl_rd_ready, tl_wr_ready,    |
|                        | walk_rsp_ready and sch_cmp_ready are low.                    |
+------------------------+--------------------------------------------------------------+
| Registers              | Values, reset values, refused accesses (pslverr with prdata  |
|                        | 0) and INIT_DONE within 320 cycles of the release of rst_n   |
|                        | as seen through the bridge.                                  |
+------------------------+--------------------------------------------------------------+
| Liveness               | Every offered request is taken and answered within the       |
|                        | test's time limit, and a watchdog in clk cycles ends a run   |
|                        | that hangs.                                                  |
+------------------------+--------------------------------------------------------------+

A core reset starts a new epoch in the model. Requests in flight are dropped, and the line map, the FP history and the reference counts start again from the table as it stands in DRAM.

4 Runs
======

The twelve runs, their stimulus, their checks beyond those of section 3 and the review cases that they cover are given in the following table. The review cases are those of Kokshetau-DTC design review, and the directed runs fail when their case is not reached.

+-----------------------+---------------------------------------+---------------------------------------+------------------+
| Run                   | Drives                                | Checks                                | Review case      |
+=======================+=======================================+=======================================+==================+
| test=apb              | Register map, reset values, offsets   | pslverr and prdata 0 for refused      | DR-12, second    |
|                       | outside the map, ALLOC_BASE shadow    | accesses, no register change,         | review case 5    |
|                       | and ALLOC_LIMIT loads, refused        | ALLOC_NEXT = base after the load,     |                  |
|                       | regions, TABLE_BASE with ENABLE set,  | no request taken with ENABLE 0, at    |                  |
|                       | ENABLE cleared, a ten-pointer region  | most ten writes taken, ALLOC_LOW set, |                  |
|                       | with reads and writes every cycle, a  | at least 360 reads in 400 cycles, a   |                  |
|                       | region loaded in traffic, CMD and     | refusal seen for each command and     |                  |
|                       | region writes while a command is busy | region write, none accepted while     |                  |
|                       |                                       | STATUS still shows busy               |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=latency          | Lone read hits, 400 hits one per      | Hit latency at most 9 cycles          | DR-05 (part)     |
|                       | cycle, repeated hits of one line      |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=miss             | Misses to mapped lines, unmapped      | One level-1 and one level-2 walk per  | DR-02            |
|                       | words and lines with V1 = 0, lines at | miss, none at level 2 for V1 = 0, one |                  |
|                       | the top of the address space, twelve  | walk for twelve reads of one line, a  |                  |
|                       | reads of one uncached line, a read    | read and write taken in one cycle     |                  |
|                       | and a write of one uncached line in   | give one walk of each level, at least |                  |
|                       | one cycle, 600 mixed misses with      | 8 walks outstanding                   |                  |
|                       | responses out of order and responses  |                                       |                  |
|                       | for ids with no read outstanding      |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=fp               | FP misses, hits on other lines and on | At least 16 candidates, 8 fresh       | DR-03, DR-08     |
|                       | the same line, unique writes, eight   | unique writes, 8 failed compares      | (part), second   |
|                       | fingerprint collisions, candidates    | from collisions, at least one from an | review case 1    |
|                       | whose line waits on a 200-cycle walk  | unwritten line, 24 fresh pointers     |                  |
|                       | with a write and reads of the line    | after FP_INVALIDATE                   |                  |
|                       | behind them, write pairs to one line  |                                       |                  |
|                       | with FP lookups in two slices and one |                                       |                  |
|                       | busy, a mix over 24 data values,      |                                       |                  |
|                       | FP_INVALIDATE and the same data again |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=remap            | A read behind a write whose sch_wr is | Eight held reads, a write-back from   | DR-04, second    |
|                       | stalled 20 to 27 cycles, chains of    | each dirty-victim round               | review cases 2   |
|                       | writes and reads to one line, a read  |                                       | and 3            |
|                       | and write in one cycle, installs into |                                       |                  |
|                       | a set of four cached lines being      |                                       |                  |
|                       | remapped, an install over four dirty  |                                       |                  |
|                       | lines with sch_wr stalled 300 cycles  |                                       |                  |
|                       | and reads of the victims meanwhile    |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=ordering         | Every entry of a slice busy with      | Every entry busy when the pair is     | Second review    |
|                       | 200-cycle misses, then a write and a  | offered, one level-1 walk of the slow | case 4, SP-1,    |
|                       | read of a cached line (and a read     | line, at least 128 later writes taken | SP-2             |
|                       | then a write), a remap waiting 500    | while each remap or compare waited    |                  |
|                       | cycles for its walk while 220 later   |                                       |                  |
|                       | writes complete, a compare result 450 |                                       |                  |
|                       | cycles late while 200 writes pass     |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=writeback        | Dirty lines evicted and read again, a | A write-back and a later walk of the  | DR-01 (16        |
|                       | dirty line read right after each read | victim's table line, no walk write    | entries), DR-08, |
|                       | that may evict it, LP_FLUSH twice, a  | from a flush of a clean cache,        | second review    |
|                       | write-back with V1 = 0, FP_INVALIDATE | TABLE_ERR set and cleared by a write  | case 6           |
|                       | and a region write back to back in    | of 1, no stale candidate, 64 missing  |                  |
|                       | traffic onto freed lines, sets of     | writes and 16 missing reads done      |                  |
|                       | slice 0 full of dirty lines then 64   | within 5,000 cycles                   |                  |
|                       | missing writes and 16 missing reads   |                                       |                  |
|                       | with 150 to 250-cycle walks           |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=backpressure     | 1,500 mixed requests with sch_rd and  | Section 3 only                        | DR-04            |
|                       | sch_wr ready 40%, sch_rc 30%,         |                                       |                  |
|                       | walk_req 50%, compare results with    |                                       |                  |
|                       | 50% gaps and up to 20 cycles late,    |                                       |                  |
|                       | host gaps, 20 forced stalls           |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=reset            | Two core resets in traffic with slow  | At least 20 walks outstanding and a   | DR-06, DR-07     |
|                       | walks (the second during LP_FLUSH),   | read waiting at each reset, quiet     |                  |
|                       | tl_rd_valid held through them, APB    | ports until ENABLE, pslverr during    |                  |
|                       | accesses in reset and in the first    | reset and sweep, reset values, the    |                  |
|                       | pclk cycle after the release; six APB | pointers after the reset from the     |                  |
|                       | resets alone in traffic cutting an    | table, ENABLE and TABLE_BASE kept by  |                  |
|                       | access at different phases, then an   | the APB reset, the cut write applied  |                  |
|                       | access in the first pclk cycle        | whole or not at all, the next access  |                  |
|                       |                                       | served                                |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=random seed=1    | 4,000 requests over six tags and 24   | Section 3 only                        | Second review    |
|                       | sets per slice, data from a pool with |                                       | case 6           |
|                       | collisions and unique writes, lines   |                                       |                  |
|                       | at the top of the space, LP_FLUSH and |                                       |                  |
|                       | FP_INVALIDATE in traffic, ready 80 to |                                       |                  |
|                       | 85%, walks up to 120 cycles           |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=random seed=2    | As seed 1, with TABLE_BASE            | Section 3 only                        | Second review    |
|                       | 0xFFFFF000 so that the level-1 add    |                                       | case 6           |
|                       | wraps                                 |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+
| test=workload         | 2,048 cached lines, then one read and | The figures of section 5              | DR-05            |
|                       | one write offered every cycle with    |                                       |                  |
|                       | every ready high and compares at once |                                       |                  |
+-----------------------+---------------------------------------+---------------------------------------+------------------+

The review findings DR-09, DR-10, DR-11 and DR-13 are runs of the flow and are not bench items. DR-01 is run with the entry count that the design has (MSHR_ENTRIES = 16), because the bench overrides no parameter.

5 Figures
=========

The run test=workload prints the three figures in the following table.

+----------------------------------+--------------------------------------------------------------+
| Line                             | Definition                                                   |
+==================================+==============================================================+
| FIGURE read_accepts_per_kcycle N | tl_rd transfers per 1,000 cycles over a window of 2,400      |
|                                  | cycles that starts 300 cycles after the traffic, rounded     |
|                                  | down                                                         |
+----------------------------------+--------------------------------------------------------------+
| FIGURE write_accepts_per_kcycle N| tl_wr transfers per 1,000 cycles over the same window        |
+----------------------------------+--------------------------------------------------------------+
| FIGURE hit_latency_max N         | The largest hit latency of the reads taken in the window     |
|                                  | that were not held                                           |
+----------------------------------+--------------------------------------------------------------+

The hit latency of a read counts cycles from its tl_rd transfer (cycle 0) to the first cycle in which sch_rd_valid is high with its tag. A read is held when an earlier-accepted write to its line had not completed before the cycle of the read's transfer. A write completes with its last sch_wr handshake, or for a dup write with its match result. Every line of the workload is cached before the window and no line is evicted, so every read is a hit. The run also prints the latency histogram, the held reads and the walks in the window. The figures are reported and judged against their goals by the sign-off, not by the bench.

6 Known limits
==============

- The bench does not predict which candidate the FP cache returns, when an FP entry is evicted or in which order the allocator's pointers reach sch_wr. It checks the legality of each pointer and, at rest, the allocator's next pointer.
- sch_rc carries no tag. Updates are matched to writes by content, so the order of the updates of two writes to one line is not checked.
- The data path compares a candidate at its sch_wr handshake. A data path that compared later could return a match where this one returns a mismatch.
- A level-1 walk read is only checked to be the level-1 line of some accepted request, so a walk of the wrong line inside that set is caught by the pointer check and not by the responder.
- INIT_DONE is read through the bridge, so its 200-cycle limit is checked only within 320 cycles of the release.
- The stray walk responses use entry 31 of each slice and assume MSHR_ENTRIES below 32.
- DR-03 asks for the first write's FP result to be stalled three cycles. The bench cannot stall it from the ports and loads the first write's FP slice with six writes instead.
- DR-01 is run with 16 entries, not 8.
- scan_en, scan_mode and scan_in are held at 0 and scan is not tested.
- Verilator 5.046 loses some writes to a variable inside a loop whose body also calls a non-inlined function (the V3Life issue fixed after version 5.050). The model and the test program are written so that no such loop reads its variable afterwards, and a build with -fno-life was seen to give the same logs in all twelve runs on one RTL version.

7 Results
=========

The bench was run in Verilator 5.046 and in the project's simulator at 1.25 ns, on one frozen copy of the RTL that was still being written. The twelve Verilator runs took 31 seconds together. The runs test=apb, test=latency, test=miss, test=fp, test=remap, test=ordering and test=writeback passed in both simulators. The two simulators order same-time events differently, so the random draws and the traffic timing differ between them, and they found different instances of the same faults. The following table gives each failure, its cause as diagnosed from the +trace output, and whether the cause lies in the design or in the bench.

+-----------------------+---------------------------------------------------------------+--------+
| Run                   | Failure and cause                                             | Side   |
+=======================+===============================================================+========+
| test=reset            | The first APB access after presetn rises completes with       | design |
|                       | pslverr and prdata 0, in both simulators and in all six       |        |
|                       | rounds. Kokshetau-DTC interface specification, section 7      |        |
|                       | requires it to wait with pready low and then be served.       |        |
+-----------------------+---------------------------------------------------------------+--------+
| test=random seed=1    | Reads leave before the write to their line that was accepted  | design |
|                       | before them, with the pointer of the write before it. Each    |        |
|                       | such write waited behind an earlier write to its line while   |        |
|                       | at least 128 later writes were taken, so the 8-bit order      |        |
|                       | compare reads its entry as newer than the read (SP-1). In     |        |
|                       | the simulator the run hangs instead, with reads held and      |        |
|                       | writes never sent.                                            |        |
+-----------------------+---------------------------------------------------------------+--------+
| test=random seed=2    | The design's assertion in dtc_mshr fires (two entries of one  | design |
|                       | slice share a key) and Verilator stops. The simulator also    |        |
|                       | shows the SP-1 fault.                                         |        |
+-----------------------+---------------------------------------------------------------+--------+
| test=backpressure     | In Verilator, after a write to a line completes, the read     | design |
|                       | held behind it and the next write to that line never leave,   |        |
|                       | and tl_rd_ready stays low. The run passes in the simulator.   |        |
+-----------------------+---------------------------------------------------------------+--------+
| test=workload         | In Verilator the run passes with read_accepts_per_kcycle 992, | design |
|                       | write_accepts_per_kcycle 1000 and hit_latency_max 114, against|        |
|                       | goals of 1000, 1000 and 9. In the simulator a read leaves     |        |
|                       | before a write to its line taken exactly 128 writes earlier   |        |
|                       | (SP-1).                                                       |        |
+-----------------------+---------------------------------------------------------------+--------+

No failure was traced to the bench on this RTL. The model's own self-test, with one bad input for each check, was run outside the repository.
