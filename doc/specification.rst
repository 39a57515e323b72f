===========================
Kokshetau-DTC specification
===========================

1 Function
==========

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps every 64-byte host line to a shared storage line, which is named by a 32-bit pointer. Pointer 0 marks an unmapped host line.

A read is looked up in the line-pointer (LP) cache of the slice that owns its address and leaves as a translated read. A write line is folded into a 64-bit fingerprint, which is looked up in the fingerprint (FP) cache of the slice that owns the fingerprint. A hit gives a duplicate candidate, which the data path confirms by comparing bytes. A miss takes a fresh line from the allocator. The host line is then remapped, and one reference-count update names the line that gains a reference and the line that loses one. LP misses walk a two-level pointer table in DRAM, and dirty LP entries are written back to it.

The ports, registers, pointer table and ordering rules are given in Kokshetau-DTC interface specification. The main figures are listed in the following table.

+----------------------------+------------------------------------------------------+
| Item                       | Value                                                |
+============================+======================================================+
| Core clock                 | clk, 800 MHz (1.25 ns), slow corner 0.63 V, 100 C    |
+----------------------------+------------------------------------------------------+
| Register clock             | pclk, 100 MHz, asynchronous to clk                   |
+----------------------------+------------------------------------------------------+
| Throughput                 | one read and one write accepted per cycle            |
+----------------------------+------------------------------------------------------+
| Read hit latency           | 8 cycles (the specification's limit is 9)            |
+----------------------------+------------------------------------------------------+
| Misses in flight           | 8 x MSHR_ENTRIES (128 at 16 entries)                 |
+----------------------------+------------------------------------------------------+
| Partitions                 | eight dtc_slice instances and the dtc_top level      |
+----------------------------+------------------------------------------------------+
| Memories                   | 96 fakeram7_128x64 macros, 12 per slice              |
+----------------------------+------------------------------------------------------+
| Die                        | about 538 x 269 um (section 5.2)                     |
+----------------------------+------------------------------------------------------+
| Placed instances           | about 201,000 planned                                |
+----------------------------+------------------------------------------------------+

2 Units
=======

2.1 Levels
----------

The design is built in two levels, which the following table names. The sign-off limits use these names.

+--------------------------+------------------+------------------------+------------------------------+
| Level                    | Module           | Instances              | Planned size                 |
+==========================+==================+========================+==============================+
| Slice partition          | dtc_slice        | u_slice_0 to u_slice_7 | 23,000 placed instances and  |
| (hardened)               |                  |                        | 12 macros                    |
+--------------------------+------------------+------------------------+------------------------------+
| Top                      | dtc_top          | 1                      | 17,000 placed instances of   |
|                          |                  |                        | its own                      |
+--------------------------+------------------+------------------------+------------------------------+

A host line belongs to the slice given by address bits [2:0], and a fingerprint to the slice given by its bits [2:0]. The full address and fingerprint split is given in Kokshetau-DTC interface specification, section 4.1.

2.2 Top units
-------------

The top contains the units in the following table, placed from west to east along the spine.

+------------------------+------------------------------------------------------------+
| Unit                   | Function                                                   |
+========================+============================================================+
| Ingress (west block)   | Port registers and short FIFOs for tl_rd and tl_wr. Each   |
|                        | write gets an 8-bit sequence number (seq). Each read gets  |
|                        | a read age (rseq) and the seq that the next write will get |
|                        | (wseq).                                                    |
+------------------------+------------------------------------------------------------+
| Hash (west block)      | CRC-64 of the 512-bit write line as a parallel XOR network |
|                        | with shared terms, in three pipeline stages. The           |
|                        | fingerprint is valid in the third cycle after the write    |
|                        | leaves the ingress.                                        |
+------------------------+------------------------------------------------------------+
| FP queue and reorder   | Sends FP lookups to the FP slice and puts the results back |
| buffer (spine)         | in write order in a 32-entry reorder buffer indexed by     |
|                        | seq[4:0].                                                  |
+------------------------+------------------------------------------------------------+
| Router (spine)         | Broadcast request buses with a valid per slice, one credit |
|                        | counter per slice and channel, a translated-read bus from  |
|                        | each slice, and the other response channels chained with   |
|                        | one register per column.                                   |
+------------------------+------------------------------------------------------------+
| Allocator (spine)      | Hands out pointers next, next+1 and so on from             |
|                        | [ALLOC_BASE, ALLOC_LIMIT) and reserves them for the writes |
|                        | in flight (section 3.2).                                   |
+------------------------+------------------------------------------------------------+
| Registers and bridge   | APB slave in pclk, a four-phase request and acknowledge    |
| (spine)                | bridge, and the register file in clk.                      |
+------------------------+------------------------------------------------------------+
| Walker (east block)    | Arbitrates the walk requests of the eight slices, keeping  |
|                        | each slice's order, forms DRAM line addresses from         |
|                        | TABLE_BASE, keeps the word index of each of the 256 walk   |
|                        | ids and returns the selected word to the owning slice.     |
+------------------------+------------------------------------------------------------+
| Egress (east block)    | Per-slice translated-read buffers with an age-ordered      |
|                        | merge, the output registers and skid buffers of sch_rd,    |
|                        | sch_wr, sch_rc and walk_req, the write-accepted notice and |
|                        | the compare FIFO.                                          |
+------------------------+------------------------------------------------------------+

2.3 Slice units
---------------

Each slice contains the units in the following table.

+------------------------+------------------------------------------------------------+
| Unit                   | Function                                                   |
+========================+============================================================+
| Request queues         | One queue per request channel, sized by the credits that   |
|                        | the top holds (Kokshetau-DTC interface specification,      |
|                        | section 9).                                                |
+------------------------+------------------------------------------------------------+
| Miss-status file       | MSHR_ENTRIES entries (16, within 8 to 20 as set by the     |
| (MSHR)                 | first synthesis). An entry tracks a read miss, a remap or  |
|                        | a write-back.                                              |
+------------------------+------------------------------------------------------------+
| Held-read buffer       | 16 slots of reads that wait on an entry, and the replay    |
|                        | queue.                                                     |
+------------------------+------------------------------------------------------------+
| LP pipeline            | Eight macros (four ways by two set halves), the arrival    |
|                        | compare, the LP port arbiter, the install and victim       |
|                        | logic, and the flush sweep.                                |
+------------------------+------------------------------------------------------------+
| FP pipeline            | Four macros (two ways by two set halves), FP lookup and    |
|                        | insert, and the invalidation sweep.                        |
+------------------------+------------------------------------------------------------+
| Response queues        | The output registers of the six response channels, sent    |
|                        | with credits.                                              |
+------------------------+------------------------------------------------------------+
| Initialization         | Sweeps every word of the twelve macros to 0 after a core   |
|                        | reset, then raises rs_ready.                               |
+------------------------+------------------------------------------------------------+

The macros, their word layouts and their instance names are given in Kokshetau-DTC macro map.

3 Pipeline
==========

3.1 Read hit
------------

A read hit takes 8 cycles from its acceptance to its translated read, against the specification's limit of 9. The following table gives each cycle. Cycle 0 is the cycle of the tl_rd handshake, and each register named loads at the end of its cycle.

+---------+----------------+-----------------------------------------------------------+
| Cycle   | Place          | Work                                                      |
+=========+================+===========================================================+
| 0       | Ingress        | Handshake. The port register loads.                       |
+---------+----------------+-----------------------------------------------------------+
| 1       | Spine          | Slice decode. The column tap register loads, so           |
|         |                | rq_lookup_valid is high at the slice in cycle 2.          |
+---------+----------------+-----------------------------------------------------------+
| 2       | Slice edge     | The slice input register loads.                           |
+---------+----------------+-----------------------------------------------------------+
| 3       | Slice          | Arrival compare against the MSHR. The address and enables |
|         |                | of the four macros of the selected half are registered by |
|         |                | the macros.                                               |
+---------+----------------+-----------------------------------------------------------+
| 4       | Slice          | Macro read (218 ps typical), half select, four tag        |
|         |                | compares and way select. The result register loads.       |
+---------+----------------+-----------------------------------------------------------+
| 5       | Slice          | Response queue. The slice output register loads, so       |
|         |                | rs_read_valid is high in cycle 6.                         |
+---------+----------------+-----------------------------------------------------------+
| 6       | Spine          | The egress merge register loads.                          |
+---------+----------------+-----------------------------------------------------------+
| 7       | Egress         | The sch_rd output register loads.                         |
+---------+----------------+-----------------------------------------------------------+
| 8       | Port           | sch_rd_valid is high with the read.                       |
+---------+----------------+-----------------------------------------------------------+

Each slice holds 1/8 of the reads, so it sees on average 1/8 read, 1/8 remap-begin read and 1/8 remap write per cycle on its LP port (3/8 in all), and 1/8 FP lookup and up to 1/8 FP insert on its FP port. A read waits for another access only when that access has waited BOUND_WAIT cycles for the half (section 4.2), so the hit latency stays at 8 except under a long run of reads to one half of one slice.

3.2 Write
---------

A write is accepted in cycle 0 and given its seq. It leaves the ingress only when a remap-begin credit, a place in the reorder buffer and a place in the FP queue are all available. It then goes to its LP slice as a remap-begin and into the hash in the same cycle. The LP slice allocates an MSHR entry, reads the LP set and takes the old pointer from a hit, or walks the table for it on a miss.

The fingerprint is ready three cycles after the write leaves the ingress, and the FP lookup is sent to the FP slice. The slice reads both ways of the set and returns a hit with the candidate pointer, or a miss. Unique writes skip the lookup. The reorder buffer releases writes in seq order. A hit leaves as a remap-complete with the candidate and dup set. A miss or a unique write takes a fresh pointer from the allocator and leaves as a remap-complete with dup clear, and the FP slice is sent an insert of that pointer under the write's fingerprint.

The LP slice parks the remap-complete in the entry with its seq until the old pointer is known, then applies it. Applying writes the LP entry dirty with the new pointer and sends the translated write and one reference-count update. The entry completes when the egress reports that sch_wr has accepted the translated write (dup clear), or when the data path reports a byte match (dup set).

The allocator counts a reservation for every accepted write that has no pointer yet and for every dup write that waits for its compare result. tl_wr_ready is low while the pointers left in the region are no more than the reservations, so that an accepted write never waits for a pointer. STATUS.ALLOC_LOW shows this state.

3.3 Duplicate compare
---------------------

For every sch_wr handshake with dup set, the egress pushes the slice and entry into the compare FIFO (8 x MSHR_ENTRIES deep, which every dup write in flight fits). Each sch_cmp transfer pops it and is sent to that slice. On a match the entry completes. On a mismatch the top takes a fresh pointer, which was reserved while the result was awaited, and the entry writes it to its pinned way, sends a second translated write with dup clear and a reference-count update that moves the reference from the candidate to the fresh line. The entry then completes on that write's acceptance. Reads of the line and later writes to it stay held until the entry completes.

3.4 Read miss
-------------

A read miss allocates its entry at the end of its macro stage and walks level 1 of the table. If the level-1 word is non-zero it walks level 2 for the pointer, and otherwise the pointer is 0 without a second read. The entry then installs the line clean (pointer 0 included), sends the translated read and completes. Reads held on it are replayed.

3.5 Write-back
--------------

A dirty victim is written back by the entry that installed over it, once that entry's own work is done and its held reads are released (section 4.5). The write-back walks level 1 for the table line and sends a posted level-2 write of the victim's pointer. It completes once the walk write has been sent. If the level-1 word is 0, the top drops the write and sets STATUS.TABLE_ERR.

3.6 Commands
------------

LP_FLUSH and FP_INVALIDATE reach the slices on the command channel, and STATUS shows each busy until every slice has reported done. The top sends one command to the slices at a time and waits for every slice's rs_done.

LP_FLUSH sweeps every set of the LP cache in the cycles that reads leave free. A dirty way gets a write-back entry in the cycle its word is read and is written back clean. A dirty way that is pinned by an entry makes the sweep wait on that set until it is unpinned. A slice reports done when the sweep is over and all its write-backs have been sent.

FP_INVALIDATE clears all 128 words of the four FP macros of every slice. A slice reports done when the clear is over and every FP result read before the clear has been sent. The top keeps the command busy until those results have also left the reorder buffer, so that no candidate older than the command is used after STATUS.FP_INV_BUSY falls.

3.7 Initialization
------------------

After a core reset each slice writes 0 to every word of its twelve macros in 128 cycles and then raises rs_ready. STATUS.INIT_DONE rises once every slice is ready. The traffic ports open when INIT_DONE and CTRL.ENABLE are both set.

4 Miss-status rules and ordering
================================

The rules below keep one owner for every line in flight, keep writes of one line in acceptance order and keep the MSHR free of deadlock. They are the rules that the protocol models check (section 9).

4.1 Entries
-----------

An entry is one of the kinds in the following table.

+---------------+--------------------------+-------------------------------------------+
| Kind          | Allocated                | Completes                                 |
+===============+==========================+===========================================+
| Read miss     | At the end of the read's | After its translated read is sent, or it  |
|               | macro stage.             | becomes the write-back of its dirty       |
|               |                          | victim.                                   |
+---------------+--------------------------+-------------------------------------------+
| Remap         | On arrival of the        | On rq_accepted (dup clear) or on a match  |
|               | remap-begin, before its  | (dup set). After a mismatch, on           |
|               | LP read. It is marked    | rq_accepted of the second write. It may   |
|               | waiting if an older      | then become the write-back of its dirty   |
|               | entry holds its line.    | victim.                                   |
+---------------+--------------------------+-------------------------------------------+
| Write-back    | By LP_FLUSH, in the      | When its level-2 walk write has been      |
|               | cycle its dirty word is  | sent.                                     |
|               | read, or by handover     |                                           |
|               | from the installing      |                                           |
|               | entry.                   |                                           |
+---------------+--------------------------+-------------------------------------------+

A read enters the macro stage only when a free entry and a held-read slot are reserved for it, so a miss or a hold found in the macro stage never stalls the pipeline. A remap-begin that finds no free entry waits in its queue.

4.2 LP port
-----------

A read uses its LP half in its arrival cycle, which is the cycle after it enters the slice input register. Every other LP access uses the cycles that reads leave free in that half. These are remap-begin reads, remap writes, install reads and writes, fills, flush reads and writes, write-back reads and replays of held reads. An access that has waited BOUND_WAIT (8) cycles takes the half, and the arriving read then waits one cycle.

4.3 Arrival compare
-------------------

In its arrival cycle the 37-bit key of a read or remap-begin is compared with the key of every valid entry, with the victim key of every entry that holds one, and with the request in the macro stage. The request is held if it matches, or if it follows a request to its line in the macro stage that misses or is a remap. The macro read is started in any case, and its result is dropped for a held request.

A read matches a remap entry only if that entry's write is older than the read. The read's wseq and the entry's seq are compared modulo 256, and the entry is older when (wseq - seq) mod 256 is between 1 and 127. The same compare decides whether a read that follows a remap in the macro stage is held. A read always matches read-miss and write-back entries and victim keys. A remap-begin matches every entry of its line.

The compare is exact only while no remap entry is 128 or more writes older than the newest accepted write. A remap that waits for a long walk or a late compare result can exceed this while other writes complete, and nothing in the design prevents it yet. This is open case SP-1 of Kokshetau-DTC design review.

4.4 Held reads and remaps
-------------------------

A held read waits in the held-read buffer against one entry. When that entry completes, or hands over to its victim's write-back, its held reads move to the replay queue and go through the arrival compare again, oldest first. No remap entry applies its LP write while the replay queue is not empty, so a replayed read never sees a write that is newer than itself.

A held remap-begin still takes its own entry, marked waiting. It starts when the older entry of its line completes and then runs the arrival compare again. Remap-completes arrive in seq order for each slice and are matched to their entry by seq, so the writes of one line are applied in acceptance order.

4.5 Installs, pinning and victims
---------------------------------

An install (a fill, or a remap whose line missed) reads its set immediately before it writes, with no other write to that set in between. The victim is an invalid way, else a way chosen by an LFSR, but never a way pinned by a valid entry. If all four ways are pinned, the install retries later. An entry pins the way of its line from the cycle it finds the line or installs it until it completes. A remap whose LP read hit writes its pinned way directly, without a second read.

An entry that evicts a dirty victim stores the victim's key and pointer from the install cycle, and arriving requests are compared with that key as well. Once the entry's own work is done and its held reads are released, it becomes the victim's write-back. An install therefore never needs a second entry.

4.6 Order across the two channels
---------------------------------

Reads and remap-begins reach a slice on separate channels. A read leaves the ingress only once every write accepted before it has left. In the slice, while a remap-begin waits for a free entry, every queued read whose wseq is newer than that remap-begin's seq waits too, and older reads go on. No read therefore passes an older write to its line that has not yet allocated its entry. The opposite case, a newer write that passes an older read of its line while the read waits for a lookup credit or a reservation, is not covered by these rules. It is open case SP-2 of Kokshetau-DTC design review.

4.7 Freedom from deadlock
-------------------------

Every wait in the slice ends for one of the following reasons.

- An install never needs a free entry, because a fill or remap with a dirty victim becomes that victim's write-back.
- A read enters the macro stage only with an entry and a held-read slot reserved for it.
- A write-back completes on sending its walk write, which needs only a walk credit.
- The allocator closes tl_wr_ready before an accepted write could wait for a pointer, so entries are not filled by writes that cannot finish.
- The compare FIFO holds every dup write in flight, so the data path can always return its results.

The data path must return every compare result and the walk responder every walk response, and the outputs must be drained, for the entries to complete.

4.8 Assertions
--------------

The RTL and the testbench check the invariants in the following table.

+--------+--------------------------------------------------------------------------+
| Id     | Invariant                                                                |
+========+==========================================================================+
| A1     | No two valid entries that are not waiting share a key.                   |
+--------+--------------------------------------------------------------------------+
| A2     | No LP set holds one valid tag in two ways.                               |
+--------+--------------------------------------------------------------------------+
| A3     | A read hit issues its macro read in its arrival cycle.                   |
+--------+--------------------------------------------------------------------------+
| A4     | No pinned way is chosen as a victim or written back by the flush.        |
+--------+--------------------------------------------------------------------------+
| A5     | The remaps of one line are applied in seq order.                         |
+--------+--------------------------------------------------------------------------+

5 Floorplan
===========

5.1 Slice
---------

A slice holds about 7,100 um2 of cells and macros, of which the twelve macros take 4,334 um2 (16.72 x 21.6 um each). At the specification's 56% utilization the core needs 7,100 / 0.56 = 12,680 um2, so the slice outline is 114 x 111 um (12,654 um2, 56.1%). The standard cells have 8,320 um2 outside the macros for 2,766 um2 of cells, a local density of 33%. The outline is fixed from the measured area at RTL freeze, and the area measured in the first synthesis is given in the results table of the README.

The pin edge faces the spine. An interface strip of about 22 um along it holds the request queues, the MSHR and the response queues. The twelve macros stand in three columns of four on the side away from the pin edge, as the following sketch shows for a slice in the south row.

::

   +-------------------------------------------------+  pin edge (to spine)
   | interface strip: queues, MSHR, response queues  |
   +--------+------------+--------+--------+---------+
   | LP w0  |  LP read   | LP w2  | FP w0  |  FP     |
   | LP w1  |  path      | LP w3  | FP w1  | compare |
   | pins ->|            |<- pins | pins ->|         |
   +--------+------------+--------+--------+---------+

The macros have their pins on one 21.6 um edge, the west edge when placed R0. Column A (LP ways 0 and 1) is placed MY, so that its pins face east. Column B (LP ways 2 and 3) is placed R0 and faces west, so both LP columns face the LP read path between them. Column C (FP ways 0 and 1) is placed MY, back to back with column B, and faces the FP compare logic at the east edge. A column is 4 x 21.6 = 86.4 um tall, which with the 22 um strip leaves 2.6 um of the 111 um height for the edge keep-out. The three columns take 50.2 um of the width, and the LP read path and FP compare logic share the other 63.8 um.

The pin edge carries about 720 signal pins in 114 um, an average spacing of 160 nm against the 48 nm track pitch of M5. Slice signals route on M1 to M6. Slice supplies stay at or below M6, so M7 stays free over the slice for the top's north-south wires.

5.2 Top
-------

The die is 2:1. Four slices stand in a south row, placed R0, and four in a north row, placed MX, so that every slice's pin edge faces the spine between the rows. The following table derives the outline.

+------------------------------+----------------+--------------------------------------+
| Part                         | Size           | Note                                 |
+==============================+================+======================================+
| Width                        | 538 um         | 26 + 4 x 114 + 3 x 10 + 26           |
+------------------------------+----------------+--------------------------------------+
| West block                   | 26 um          | ingress and hash, full height        |
+------------------------------+----------------+--------------------------------------+
| Slices in a row              | 4 x 114 um     |                                      |
+------------------------------+----------------+--------------------------------------+
| Channels between slices      | 10 um          | the specification's maximum          |
+------------------------------+----------------+--------------------------------------+
| East block                   | 26 um          | walker and egress, full height       |
+------------------------------+----------------+--------------------------------------+
| Height                       | 269 um         | width / 2                            |
+------------------------------+----------------+--------------------------------------+
| Two slice rows and spine     | 2 x 111 + 42 = |                                      |
|                              | 264 um         |                                      |
+------------------------------+----------------+--------------------------------------+
| Edge margin                  | 2.5 um         | north and south of the rows          |
+------------------------------+----------------+--------------------------------------+
| Die area                     | 144,722 um2    | slices take 101,232 um2 (70%)        |
+------------------------------+----------------+--------------------------------------+

The top's own area is the spine (42 x 486 um) and the two blocks (26 x 269 um each), 34,400 um2 in all. Its 17,000 to 19,000 instances need about 2,300 um2 at the slices' mean cell area, about 7% of that area, so the top's size is set by its wires and not by its cells.

::

   north edge: apb_*, pclk, presetn
   +-------+--------+--+--------+--+--------+--+--------+-------+
   |       | S4 (MX)|  | S5 (MX)|  | S6 (MX)|  | S7 (MX)|       |
   | west  +--------+--+--------+--+--------+--+--------+ east  |
   | block |   spine: router, allocator, APB, merges    | block |
   | tl_*  +--------+--+--------+--+--------+--+--------+ sch_* |
   |       | S0 (R0)|  | S1 (R0)|  | S2 (R0)|  | S3 (R0)| walk_*|
   +-------+--------+--+--------+--+--------+--+--------+-------+
   south edge: clk, rst_n, scan_*

The port groups sit on the edges shown. The 512-bit write line never leaves the west block, and the 512-bit walk response enters the east block directly. The west edge carries about 620 pins and the east edge about 770, an average spacing of 435 nm and 350 nm along 269 um. The top routes signals on M1 to M7. Over a slice only M7 is free, and it runs north-south, so every east-west bus stays in the spine and the APB wires reach it across the north row on M7. M8 and M9 carry power only.

5.3 Spine wiring
----------------

The spine carries the request buses, the read buses and the chained response channels. The horizontal tracks that a 42 um spine offers are given in the following table.

+----------+--------------+--------------------------+------------------+
| Layer    | Direction    | Pitch                    | Tracks in 42 um  |
+==========+==============+==========================+==================+
| M2       | horizontal   | 7 tracks in 270 nm       | 1,089            |
+----------+--------------+--------------------------+------------------+
| M4       | horizontal   | 48 nm                    | 875              |
+----------+--------------+--------------------------+------------------+
| M6       | horizontal   | 64 nm                    | 656              |
+----------+--------------+--------------------------+------------------+
| Total    |              |                          | 2,620            |
+----------+--------------+--------------------------+------------------+

The spine's own cells use most of M2. Taking 30% of M2 and 80% of M4 and M6 as usable gives about 1,550 tracks for the buses. The widest cut is between columns 2 and 3, which the read buses of six slices cross. The following table counts the wires there from the channel widths of section 9 of Kokshetau-DTC interface specification, taking every valid and credit as crossing.

+------------------------------------------------+------------+
| Group                                          | Wires      |
+================================================+============+
| Broadcast requests (361 payload bits and 72    | 433        |
| valids)                                        |            |
+------------------------------------------------+------------+
| Translated-read buses of six slices (54 each)  | 324        |
+------------------------------------------------+------------+
| Chained write, refcnt, FP result and walk      | 275        |
| channels                                       |            |
+------------------------------------------------+------------+
| Credits, done and ready of the eight slices    | 94         |
+------------------------------------------------+------------+
| Total                                          | 1,126      |
+------------------------------------------------+------------+

The cut needs about 1,130 of the 1,550 usable tracks, a margin of 27%. The chained write and walk channels carry the slice number (3 bits) beside their fields. The global route of the top checks this count (Kokshetau-DTC design review, DR-09).

5.4 Power grid and IR drop
--------------------------

The slice grid has M1 rails, M5 straps that also cross the macros to reach their M4 supply pins, and M6 straps that are the slice's supply pins. The top has an M8 and M9 mesh with via stacks down to the slice M6 pins, and M5 and M6 straps over its own area. The mesh is fed at bump points at most 50 um apart for each rail, which on this die is a grid of 11 x 5 points per rail.

The specification allows a static IR drop of 2% per rail in all, and the drops of the two levels add. The budget is split 0.5% to the slice and 1.5% to the top, because the slice grid is short and dense while the top carries the current of 96 macros from the bumps. At the 0.7 V nominal supply these are 3.5 mV and 10.5 mV. The macros alone draw 96 x 1.2 mW = 115 mW, 0.80 W/mm2 over the die, and with the logic about 1.5 to 1.9 W/mm2 is expected. The drops are measured in the IR drop run of the next stage and will be given in the results table of the README.

6 Clocks, resets and test
=========================

6.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. The following table gives them in the two modes, func (scan_en and scan_mode low) and shift (both high).

+----------+------------+------------+----------------------------------+
| Clock    | func       | shift      | Uncertainty                      |
+==========+============+============+==================================+
| clk      | 1.25 ns    | 10 ns      | 40 ps setup, 8 ps hold, at SS    |
|          |            |            | and FF                           |
+----------+------------+------------+----------------------------------+
| pclk     | 10 ns      | 10 ns      | 40 ps setup, 8 ps hold           |
+----------+------------+------------+----------------------------------+

The only crossings are the APB bridge and the core status. The bridge passes a request and its acknowledge through a dtc_sync in each direction. The address, write data and read data are held stable from before the request rises until the acknowledge returns, so their paths are bounded to one period of the receiving clock and not timed as synchronous. The core-reset and initialization status reaches pclk through a dtc_sync.

6.2 Timing budgets
------------------

Every port is registered. The following table gives the port budgets and what they leave inside the block at the slow corner.

+----------------------------+----------------+--------------------------------+
| Ports                      | External delay | Left inside (1,210 ps usable)  |
+============================+================+================================+
| ``tl_`` inputs and ``tl_`` | 500 ps         | 710 ps                         |
| readys                     |                |                                |
+----------------------------+----------------+--------------------------------+
| tl_wr_data                 | 625 ps         | 585 ps                         |
+----------------------------+----------------+--------------------------------+
| ``sch_`` and ``walk_``     | 560 ps         | 650 ps                         |
+----------------------------+----------------+--------------------------------+
| ``apb_`` (pclk)            | 4 ns           | 5.96 ns                        |
+----------------------------+----------------+--------------------------------+

The slice boundary is registered on both sides, and each side may use 40% of the period (500 ps) from its register to the pin. The slice's pin edge faces the spine, so the wire between the two sides is short.

The slowest slice path is the cycle-4 read path from the macro clock to the result register. The following table gives its estimate at the slow corner, with the macro's typical figure derated by 10%, because its Liberty view is typical only.

+--------------------------------------------------+------------+
| Step                                             | Delay      |
+==================================================+============+
| Macro clock to output (218 ps typical, derated)  | 240 ps     |
+--------------------------------------------------+------------+
| Wire from the macro pins into the read path      | 60 ps      |
+--------------------------------------------------+------------+
| Half select, 2:1 per way                         | 40 ps      |
+--------------------------------------------------+------------+
| Tag compare, 29 bits and valid                   | 140 ps     |
+--------------------------------------------------+------------+
| Hit and way select of the 32-bit pointer         | 90 ps      |
+--------------------------------------------------+------------+
| Result register setup                            | 40 ps      |
+--------------------------------------------------+------------+
| Clock skew and 5% OCV                            | 90 ps      |
+--------------------------------------------------+------------+
| Total                                            | 700 ps     |
+--------------------------------------------------+------------+

Against 1,210 ps after uncertainty this leaves about 510 ps. The half select is the only step that the move to 128x64 macros added.

The arrival compare runs in cycle 3, beside the macro address path. The following table gives its estimate, with 33 comparators of 37 bits (16 entry keys, 16 victim keys and the macro-stage request). The 8-bit seq compare of each entry runs in parallel with the key compare and is joined at the end.

+--------------------------------------------------+------------+
| Step                                             | Delay      |
+==================================================+============+
| Slice input register clock to output             | 50 ps      |
+--------------------------------------------------+------------+
| Key fan-out to 33 comparators (about 1,200       | 120 ps     |
| loads)                                           |            |
+--------------------------------------------------+------------+
| 37-bit equality                                  | 150 ps     |
+--------------------------------------------------+------------+
| Join with valid, kind and seq age                | 30 ps      |
+--------------------------------------------------+------------+
| OR of the matches                                | 80 ps      |
+--------------------------------------------------+------------+
| Hold register setup                              | 30 ps      |
+--------------------------------------------------+------------+
| Clock skew and 5% OCV                            | 50 ps      |
+--------------------------------------------------+------------+
| Total                                            | 510 ps     |
+--------------------------------------------------+------------+

This leaves about 700 ps. With 20 entries the fan-out grows by one buffer stage. Both paths are measured after placement, and their slacks are given in the results table of the README.

6.3 Clock gating
----------------

Clock gates are the kit's integrated clock gate behind the wrapper dtc_clock_gate, with its test enable on scan_en, so every gated clock runs in shift. They are placed in the RTL on register groups with one load enable, and synthesis may infer more.

6.4 Resets
----------

rst_n and presetn are asserted asynchronously and released through a dtc_reset_sync in their own domain (two flops). The top distributes the synchronized core reset to the slices, which register it again. All other flops have synchronous resets, because no scan flop of the kit has an asynchronous one. Each clock must therefore run while its reset is low. In scan_mode the reset synchronizers are bypassed, so the reset ports drive the trees directly. The behaviour of each domain in reset is given in Kokshetau-DTC interface specification, section 7.

6.5 Scan
--------

Every flop is a scan flop except those of the reset synchronizers. The kit's scan flops have only an inverted output, and DFFHQx4 and DFFLQx4, which have no scan version, are not used. Flops are swapped for scan flops and chains are stitched by location after global placement, by the project's own scripts. Each slice has four chains on clk. Top chain k (0 to 3) runs through chain k of all eight slices and a share of the top's own clk flops. Chain 4 holds the pclk flops. No chain ends on the first stage of a synchronizer, and scan_en is driven by a buffer tree. Chain lengths are measured after stitching and given in the results table of the README.

7 Power
=======

The macros draw 115 mW by the specification's count of 1.2 mW per macro. The logic power is taken from the activity of the sustained workload run of the testbench. The total is measured in the first power run and given in the results table of the README. Clock gating of the wide registers and the half select of the macros, which enables four of the eight LP macros per access, keep the dynamic power down.

8 Budgets
=========

The main budgets are collected in the following table. Each measured figure is given in the results table of the README with the run that made it.

+------------------------+------------------------------------+--------------------------------+
| Budget                 | Value                              | Basis                          |
+========================+====================================+================================+
| Placed instances       | 8 x 23,000 + 17,000 = 201,000      | MSHR_ENTRIES is set after the  |
|                        |                                    | first synthesis                |
+------------------------+------------------------------------+--------------------------------+
| Slice utilization      | 56%                                | cells, taps and macros over    |
|                        |                                    | the core                       |
+------------------------+------------------------------------+--------------------------------+
| Read hit latency       | 8 cycles planned, 9 allowed        | section 3.1                    |
+------------------------+------------------------------------+--------------------------------+
| Throughput             | 1 read and 1 write per cycle       | 3/8 LP and 2/8 FP accesses per |
|                        |                                    | slice per cycle                |
+------------------------+------------------------------------+--------------------------------+
| Spine wires            | about 1,130 at the widest cut      | 1,550 usable tracks (section   |
|                        |                                    | 5.3)                           |
+------------------------+------------------------------------+--------------------------------+
| Top cells              | hash about 8,000, flops about      | 17,000 to 19,000 in all        |
|                        | 4,600, walker index and merges     |                                |
|                        | about 4,000                        |                                |
+------------------------+------------------------------------+--------------------------------+
| Port budgets           | ``tl_`` 500 ps, tl_wr_data 625 ps, | the specification's            |
|                        | ``sch_`` and ``walk_`` 560 ps,     |                                |
|                        | ``apb_`` 4 ns                      |                                |
+------------------------+------------------------------------+--------------------------------+
| Slice boundary         | 40% of the period on each side     | registered on both sides       |
+------------------------+------------------------------------+--------------------------------+
| Cycle-4 read path      | about 700 ps of 1,210 ps           | section 6.2                    |
+------------------------+------------------------------------+--------------------------------+
| Arrival compare        | about 510 ps of 1,210 ps           | section 6.2                    |
+------------------------+------------------------------------+--------------------------------+
| Static IR drop         | 0.5% in the slice, 1.5% at the top | 2% per rail in all             |
+------------------------+------------------------------------+--------------------------------+
| SLVT cells             | at most 35% at each level          | the specification's            |
+------------------------+------------------------------------+--------------------------------+

9 Protocol models
=================

The MSHR and ordering rules of section 4 are model-checked in two small models, one of the messages and one of the slice pipeline cycle by cycle. Their scope, sizes, what they leave out and their results are given in Kokshetau-DTC protocol models. No model result is recorded here yet. Each finding will be entered in section 4 with the rule that it changed, and each counterexample becomes a testbench case.
