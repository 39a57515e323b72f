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
| Read hit latency           | 8 or 9 cycles (the specification's limit is 9)       |
+----------------------------+------------------------------------------------------+
| Misses in flight           | 8 x MSHR_ENTRIES (128 at 16 entries)                 |
+----------------------------+------------------------------------------------------+
| Partitions                 | eight dtc_slice instances and the dtc_top level      |
+----------------------------+------------------------------------------------------+
| Memories                   | 96 fakeram7_128x64 macros, 12 per slice              |
+----------------------------+------------------------------------------------------+
| Slice outline              | 149.958 x 146.070 um, fixed at the RTL freeze        |
|                            | (section 5.1)                                        |
+----------------------------+------------------------------------------------------+
| Die                        | 682.020 x 341.010 um, 232,576 um2, 2:1 (section 5.2) |
+----------------------------+------------------------------------------------------+
| Cells                      | 493,831 placed cells planned, 494,403 placed,        |
|                            | against an estimate of about 200,000 (section 8)     |
+----------------------------+------------------------------------------------------+

2 Units
=======

2.1 Levels
----------

The design is built in two levels, which the following table names. The sign-off limits use these names.

+------------------+------------+--------------+--------------------+------------------------+
| Level            | Module     | Instances    | Planned size       | Measured               |
+==================+============+==============+====================+========================+
| Slice partition  | dtc_slice  | u_slice_0 to | 23,000 placed      | 35,692 cells after     |
| (hardened)       |            | u_slice_7    | instances and 12   | synthesis of the       |
|                  |            |              | macros             | frozen RTL, 42,793     |
|                  |            |              |                    | placed in release 1.4  |
|                  |            |              |                    | (section 8.1)          |
+------------------+------------+--------------+--------------------+------------------------+
| Top              | dtc_top    | 1            | 17,000 placed      | 40,555 cells after     |
|                  |            |              | instances of its   | synthesis of the       |
|                  |            |              | own                | frozen RTL, 60,434     |
|                  |            |              |                    | placed in release 1.4  |
+------------------+------------+--------------+--------------------+------------------------+

The runs that made these figures are given in section 8. A host line belongs to the slice given by address bits [2:0], and a fingerprint to the slice given by its bits [2:0]. The full address and fingerprint split is given in Kokshetau-DTC interface specification, section 4.1.

2.2 Top units
-------------

The top contains the units in the following table. The block column names the floorplan region that each unit is meant for (section 5.2).

+------------------+----------------+---------+------------------------------------------+
| Instance         | Module         | Block   | Function                                 |
+==================+================+=========+==========================================+
| u_ingress        | dtc_ingress    | west    | Port registers and queues of tl_rd and   |
|                  |                |         | tl_wr, order numbers, the order of reads |
|                  |                |         | and writes, the read window, admission   |
|                  |                |         | of writes and the FP lookup queue        |
|                  |                |         | (section 3.8)                            |
+------------------+----------------+---------+------------------------------------------+
| u_ingress.u_hash | dtc_hash       | west    | CRC-64 of tl_wr_data, taken from the     |
|                  |                |         | port, in three register stages           |
+------------------+----------------+---------+------------------------------------------+
| u_router         | dtc_router     | spine   | Request taps per column, request credit  |
|                  |                |         | counters, the response chains of         |
|                  |                |         | translated writes, reference-count       |
|                  |                |         | updates and FP results, the compare      |
|                  |                |         | relay, and the done and ready relays     |
+------------------+----------------+---------+------------------------------------------+
| u_rob            | dtc_rob        | spine   | 32-entry reorder buffer of FP results,   |
|                  |                |         | indexed by seq[4:0], and 32 places for   |
|                  |                |         | the pointers of inserted lines not yet   |
|                  |                |         | filled (section 3.9)                     |
+------------------+----------------+---------+------------------------------------------+
| u_alloc          | dtc_alloc      | spine   | Pointer allocator with reservation       |
|                  |                |         | (section 3.9)                            |
+------------------+----------------+---------+------------------------------------------+
| u_apb            | dtc_apb        | spine   | APB slave in pclk and the four-phase     |
|                  |                |         | bridge                                   |
+------------------+----------------+---------+------------------------------------------+
| u_regs           | dtc_regs       | spine   | Register file and command sequencer in   |
|                  |                |         | clk                                      |
+------------------+----------------+---------+------------------------------------------+
| u_walker         | dtc_walker     | east    | Walk chain, address forming, walk_req    |
|                  |                |         | port stage, word index and walk          |
|                  |                |         | responses (section 3.10)                 |
+------------------+----------------+---------+------------------------------------------+
| u_egress         | dtc_egress     | east    | Per-slice translated-read buffers and    |
|                  |                |         | the merge, the sch_rd, sch_wr and sch_rc |
|                  |                |         | port stages, the write-accepted notice   |
|                  |                |         | and the compare queue (section 3.11)     |
+------------------+----------------+---------+------------------------------------------+
| u_reset_west,    | dtc_reset_sync | each    | rst_n synchronized once per block        |
| u_reset_spine,   |                | block   |                                          |
| u_reset_east     |                |         |                                          |
+------------------+----------------+---------+------------------------------------------+
| u_reset_apb      | dtc_reset_sync | spine   | presetn synchronized in pclk             |
+------------------+----------------+---------+------------------------------------------+

2.3 Slice units
---------------

Each slice contains the units in the following table. The twelve macros are instantiated in dtc_slice itself.

+------------------------+-------------------+----------------------------------------+
| Instance               | Module            | Function                               |
+========================+===================+========================================+
| u_ingress              | dtc_slice_ingress | Arrival registers and request queues   |
|                        |                   | (dtc_req_queue), the arrival order of  |
|                        |                   | reads and begins, registered notices   |
|                        |                   | and request credits                    |
+------------------------+-------------------+----------------------------------------+
| u_mshr                 | dtc_mshr          | Miss-status entries, arrival compare,  |
|                        |                   | read and auxiliary issue, restart      |
|                        |                   | register, flush sweep                  |
+------------------------+-------------------+----------------------------------------+
| u_held                 | dtc_held_reads    | 32 held-read slots, their age order,   |
|                        |                   | the replay register and the line check |
|                        |                   | of the restart register                |
+------------------------+-------------------+----------------------------------------+
| u_lp                   | dtc_lp_pipe       | LP macro control, half select, tag     |
|                        |                   | compare, way select, result register,  |
|                        |                   | victim and flush choice                |
+------------------------+-------------------+----------------------------------------+
| u_fp                   | dtc_fp_pipe       | FP lookup, insert and invalidate, FP   |
|                        |                   | result queue                           |
+------------------------+-------------------+----------------------------------------+
| u_egress               | dtc_slice_egress  | Response output registers, the 8-deep  |
|                        |                   | translated-read queue, response credit |
|                        |                   | counters                               |
+------------------------+-------------------+----------------------------------------+
| u_lfsr                 | dtc_lfsr          | 16-bit LFSR for the victim choice      |
+------------------------+-------------------+----------------------------------------+
| u_lp_w{0..3}_h{0,1},   | dtc_sram_128x64   | The twelve macros                      |
| u_fp_w{0,1}_h{0,1}     |                   |                                        |
+------------------------+-------------------+----------------------------------------+

Each request channel with a credit has an 8-deep queue in front of an arrival register, which loads straight from the port when no older request waits. The arrival register of rq_lookup is the slice input register of the read-hit pipeline. A request credit leaves one cycle after a request leaves its arrival register. The macros, their word layouts and their instance names are given in Kokshetau-DTC macro map. After a core reset the slice sweeps every word of its twelve macros to 0 in 128 cycles and then raises rs_ready.

3 Pipeline
==========

3.1 Read hit
------------

A read hit takes 8 cycles from its acceptance to its translated read, or 9 after the merge has given a cycle to a late read (section 3.11), against the specification's limit of 9. The following table gives each cycle of the 8-cycle case. Cycle 0 is the cycle of the tl_rd handshake, and each register named loads at the end of its cycle.

+--------+-------------+-------------------------------------------------------------+
| Cycle  | Place       | Work                                                        |
+========+=============+=============================================================+
| 0      | Ingress     | Handshake. The read head register loads, straight from the  |
|        |             | port when the read queue is empty.                          |
+--------+-------------+-------------------------------------------------------------+
| 1      | Spine       | The read leaves the ingress when its slice has a lookup     |
|        |             | credit, with its begins ahead (section 3.8). The lookup tap |
|        |             | register of the slice's column loads.                       |
+--------+-------------+-------------------------------------------------------------+
| 2      | Slice edge  | rq_lookup_valid is high. The arrival register loads.        |
+--------+-------------+-------------------------------------------------------------+
| 3      | Slice       | Candidate select (new read or replay), arrival compare      |
|        |             | (section 4.3), issue. The macros of the selected half       |
|        |             | register the address and enables.                           |
+--------+-------------+-------------------------------------------------------------+
| 4      | Slice       | Macro read (218 ps typical), half select, four 29-bit tag   |
|        |             | compares and way select. The result register loads.         |
+--------+-------------+-------------------------------------------------------------+
| 5      | Slice       | The rs_read output register loads when a read credit is     |
|        |             | free and no older result waits.                             |
+--------+-------------+-------------------------------------------------------------+
| 6      | Egress      | rs_read_valid is high. The read is written into its slice's |
|        |             | read buffer in the egress.                                  |
+--------+-------------+-------------------------------------------------------------+
| 7      | Egress      | The merge picks the read, and the sch_rd port register      |
|        |             | loads. The pick moves to cycle 8 when a late read took      |
|        |             | cycle 7.                                                    |
+--------+-------------+-------------------------------------------------------------+
| 8      | Port        | sch_rd_valid is high with the read.                         |
+--------+-------------+-------------------------------------------------------------+

The slice-level testbench measured 4 cycles from rq_lookup_valid to rs_read_valid in both halves, for 64 back-to-back hits and for a hit that arrives together with a remap-begin of another line in the same half. The translated-read bus of each slice runs from its column to the read buffers in the east block in cycle 6. The frozen RTL has no register of its own on the buses of the far columns. Whether they need one, which would add a ninth cycle, is settled by the timing of the routed top.

3.2 Write
---------

A write is accepted in cycle 0 and given its seq. tl_wr_data goes straight from the port into the hash, whose first XOR levels sit before its first register stage, so the line is never held in a register. The fingerprint is valid in cycle 3 and waits in the FP queue. The write itself waits in the write queue and leaves the ingress as a remap-begin to its LP slice when that slice has a begin credit and every read accepted before it has left (section 3.8). The FP lookup leaves the FP queue only after its write's remap-begin has left, at least one cycle later, and only with an FP lookup credit of the FP slice. A unique write skips the lookup and enters the reorder buffer as a miss.

FP results return on two chains, the west half from columns 0 and 1 and the east half from columns 3 and 2, into two write ports of the reorder buffer. The oldest entry is copied into a head register and retires in seq order once its LP slice has a complete credit and, for every write that takes a fresh pointer, the allocator has a pointer. A miss or a unique write also needs an FP insert credit and a free place for its pointer (section 3.9). Retirement sends rq_complete {seq, pointer, dup}. A hit sends its candidate with dup set. A miss or a unique write sends a fresh pointer with dup clear and also sends rq_fpinsert of that pointer under the write's fingerprint. A hit whose candidate is still kept as the pointer of an unfilled line (section 3.9), or whose candidate FP_INVALIDATE has dropped (section 3.6), sends a fresh pointer with dup clear and no insert.

The LP slice finds the entry by seq and parks the remap-complete there until the old pointer is known, then applies it (section 4.4). Applying writes the LP entry dirty with the new pointer and sends rs_write, with rs_refcnt in the same cycle. A write that has an update needs a credit on both channels. The entry completes on rq_accepted when dup is clear, or on a compare match when dup is set.

tl_wr_ready is registered. It falls when, counting the handshake of the cycle, one more write would make the allocator's reservation exceed the pointers left (section 3.9), would put more than 8 fingerprints in the hash and the FP queue, or would overflow the write queue.

3.3 Duplicate compare
---------------------

On every sch_wr handshake the egress registers a write-accepted notice {slice, entry, pointer, dup}. It passes a relay register in the spine and the column tap, so the slice sees rq_accepted 3 cycles after the handshake. The reorder buffer registers the pointer and dup of the notice in the spine one cycle after the egress (section 3.9). A handshake with dup set also pushes {slice, entry} into the compare queue, which has 16 places. A dup write enters the sch_wr port register only while fewer than 16 results are owed, counting the write already in the port register. A further dup write, and every translated write behind it, waits in the port stage until a result is taken.

sch_cmp_ready is registered and is high only while a result is owed, the compare relay in the spine has a place (4 places) and ENABLE has been set since the last core reset (section 3.7). Each sch_cmp handshake pops the compare queue into a register and then into the relay. A failed compare takes its fresh pointer from the allocator at the head of the relay and leaves for the slice as rq_compare {entry, match, pointer}. The compare path is at least one cycle longer than the notice path, so a slice sees rq_accepted before rq_compare of the same write.

On a match the entry completes. On a mismatch the entry writes the fresh pointer to its pinned way, sends a second rs_write with dup clear and rs_refcnt {inc fresh, dec candidate}, and completes on that write's rq_accepted. Reads of the line and later writes to it stay held until the entry completes.

3.4 Read miss
-------------

A read miss allocates its reserved entry at the end of its macro stage and walks level 1 of the table. If the level-1 word is non-zero it walks level 2 for the pointer, and otherwise the pointer is 0 without a second read. The entry then installs the line clean, pointer 0 included (section 4.6), sends the translated read and completes, or hands over to its dirty victim's write-back. A fill response waits in its entry and takes rs_read only when no hit result or queued result competes, so the rs_read order of a slice is not the rseq order.

3.5 Write-back
--------------

A dirty victim is written back by the entry that installed over it, once that entry's own work is done (section 4.6). The write-back walks level 1 for the table line and sends a posted level-2 write of the victim's pointer. It completes once the walk write has left the slice with a walk credit. If the level-1 word is 0, the walker drops the write and sets STATUS.TABLE_ERR. LP_FLUSH allocates write-back entries of its own and also waits for the write-backs of dirty victims (section 4.7).

3.6 Commands
------------

LP_FLUSH and FP_INVALIDATE reach every slice on the command channel. The register file sends one command at a time and waits for rs_done from every slice. When one CMD write sets both bits, LP_FLUSH is sent first. STATUS.LP_FLUSH_BUSY falls once every slice has reported done and the walker has sent on walk_req every walk that it held when the last done arrived, which includes the walk write of every line that was dirty at the command (section 4.7). The walker counts down the walks held in each source buffer, waits four cycles for the column stages and the forming register, and then counts down the items then in the walk_req port stage. The chain registers the buffer counts that the walker reads, so the walker takes off the walk popped in the cycle of the count. A pending FP_INVALIDATE is sent only after the walker is done.

STATUS.FP_INV_BUSY falls once every slice has reported done and every write accepted before that point has left the reorder buffer. It falls earlier in the first cycle in which the oldest of those writes needs a fresh pointer and the allocator has none to give, because no region can be loaded while FP_INV_BUSY is 1. The writes of those that retire later drop their FP candidate. A hit then takes a fresh pointer, is completed with dup clear and makes no FP insert. The same wait also ends FP_INV_BUSY while FP_INVALIDATE is still pending behind an LP_FLUSH in the slices, and so does a failed compare that waits for a pointer at the head of the compare relay, because the flush can wait on the line of either write (section 4.7). The command is then sent after the flush as usual, and every write that retires from the fall until its drain has passed its mark drops its candidate. A later CMD write can start FP_INVALIDATE again in that time, and FP_INV_BUSY then falls only when no clear is left to run. No FP result read before a clear is therefore used after FP_INV_BUSY falls. The slice's part of each command is given in sections 4.7 and 4.8.

3.7 Initialization
------------------

After a core reset each slice writes 0 to every word of its twelve macros in 128 cycles and then raises rs_ready. STATUS.INIT_DONE rises once every slice is ready. tl_rd_ready and tl_wr_ready follow INIT_DONE and CTRL.ENABLE, so the request ports open when both are set. walk_rsp_ready and sch_cmp_ready open at the first ENABLE after a core reset and stay open until the next core reset, so the work accepted before ENABLE is cleared completes.

3.8 Ingress order and read window
---------------------------------

The ingress keeps a read queue and a write queue, each a head register and a 4-deep FIFO. A read leaves in its turn whatever writes wait, so it passes the waiting writes of every line. It carries its begins ahead (rq_lookup_ahead): the writes of its slice in the write queue that were accepted before it, up to and including the youngest such write of its line, or 0 when no write of its line waits there. The compare of the read's line address, slice and write number with the five places of the write queue is made one cycle ahead, on the read that the head register will hold, and registered by place. The order of the places comes from the write numbers, so the address compare from the port is only two gates deeper than a plain match, and the count is taken from the registers. A head write that leaves in that cycle reaches the slice before the read, so it is not counted. A write leaves only after every read accepted before it has left, or in the same cycle as the last such read. A read and a write accepted in one cycle are ordered read first. A write therefore never reaches its slice ahead of an older read, and a read reaches its slice ahead of an older write of its line only with that write counted in its begins ahead. A write finds its older reads by 16-bit marks that count reads like the read numbers, so reads pass a write that waits for a begin credit of its slice by up to 16,384 marks before its distance could wrap, and such a write does not stop the reads of other slices.

The FP queue issues a write only while fewer than 32 writes lie between its issue and their retirement from the reorder buffer, because a write takes its reorder entry when it leaves the FP queue (section 3.9).

Reads are counted in epochs of 32 read numbers until they leave the merge, so the reads in the sch_rd port stage are not counted. A read that opens an epoch is accepted only once every read of the epoch four back has left. No read that has not left the merge is therefore more than 128 read numbers old, and the merge's ages never wrap. At most 131 reads are accepted and not yet taken on sch_rd, the 128 numbers of four epochs and the 3 places of the port stage (section 3.11). A read that stays in flight, for example held behind a remap, stops tl_rd_ready once 96 to 127 later reads have been accepted. A skip request from the merge (section 3.11) is registered in the ingress and holds tl_rd_ready low for one cycle.

3.9 Reorder buffer and allocator
--------------------------------

The reorder buffer takes the write's description from the FP queue and the FP result from either chain into the entry seq[4:0]. At most 32 writes lie between their issue from the FP queue and retirement, so an entry is never written twice.

The reorder buffer keeps the pointer of every FP insert in one of 32 places until the write that fills its line has been taken on sch_wr. A place is freed when the write-accepted notice of a write sent with dup clear and that pointer reaches the spine, 2 cycles after the handshake. A miss or a unique write retires only while a place is free. When an entry is copied into the head register, its candidate is compared with the places. A hit whose candidate is kept takes a fresh pointer with dup clear and sends no FP insert, so it needs neither an insert credit nor a place. The data path therefore never compares a write with a line before the write that fills it has been taken on sch_wr. A place freed while the head waits is not seen by the head, which can only make a hit take a fresh pointer that it did not need.

The allocator keeps next, the number of pointers left, the reservation and the slack, which is the pointers left minus the reservation. The reservation counts accepted writes without a pointer and dup writes that wait for their compare result. The allocator hands out up to two pointers a cycle, to the compare relay first and then to the reorder buffer. Acceptances reach it one cycle late, and the ingress adds them back in, so the limit of section 3.2 is exact. Compare results reach it 2 to 3 cycles late, which only keeps tl_wr_ready low a little longer. STATUS.ALLOC_LOW is slack <= 0, and it reads 1 after a core reset until a region is loaded. A region load with fewer pointers than the reservation leaves accepted writes waiting, because no pointer at or beyond the limit is handed out.

3.10 Walker
-----------

A slice's walk request is packed at the slice boundary into 76 bits (level, write, entry, the key or {base, key[0]}, data) and waits in a 2-place buffer of its slice. A chain with one register per column carries it to the east block, where one register stage forms the address and a port stage with 6 places behind its port register drives walk_req. The level-1 line is {TABLE_BASE + addr[39:16], addr[15:8]} with word addr[7:4], and the level-2 line is {8'b0, base} with word addr[3:0]. A level-2 write with base 0 is dropped there and sets STATUS.TABLE_ERR. Each slice has one buffer and the chain and port stage keep their order, so the walks of one slice leave in the order the slice makes them.

A read walk records its word index and sets its outstanding flag when its address is formed. The index has SLICES x MSHR_ENTRIES entries (128), because no entry number at or above MSHR_ENTRIES is used. The response's id and line are registered at the port behind one clock gate, which loads on the handshake. The word is selected from that register and registered again, and reaches the slice as rq_walkword through a relay register and the column tap. The index look-up and the word select did not fit behind the port's 560 ps budget in the top layout run (about 6 ps short at the slow corner). The register adds 520 gated flops to the top. A response whose id has no walk outstanding is taken and dropped. walk_rsp_ready is high from the first ENABLE after a core reset (section 3.7).

3.11 Egress
-----------

Each slice has its own translated-read bus into a read buffer in the egress, with one place per read credit. The merge picks among the buffer heads one cycle later, so no wire from a far column reaches the pick. A hit meets the specification's limit only if it is picked no later than 8 cycles after its acceptance, which is its deadline. The merge counts deadlines in cycles, from two marks that follow the ingress read counter 7 and 8 cycles late, and orders the heads by the classes in the following table.

+------------+-----------------------------+------------------------------------------+
| Class      | Accepted                    | Order                                    |
+============+=============================+==========================================+
| Due        | 8 cycles ago                | First. At most one read is due.          |
+------------+-----------------------------+------------------------------------------+
| Late       | 9 or more cycles ago        | Oldest first, by the number of reads     |
|            |                             | accepted since                           |
+------------+-----------------------------+------------------------------------------+
| Early      | 7 cycles ago                | Last. At most one read is early.         |
+------------+-----------------------------+------------------------------------------+

A late read (a replay, a fill, or a hit that its slice delayed) therefore takes only a cycle in which no read is due. The early read of that cycle is then picked a cycle later, at its deadline, and later hits follow at 9 cycles until a cycle without a read lets the stream return to 8. A late read never pushes a hit past its deadline. A slice sends its new reads' hits on READ_CREDITS (5) credits and its replays and fills on LATE_CREDITS (1) credit of their own (rs_read_late), and sends a late read only in a cycle in which it sends no hit. The read buffer has a place for each credit, so a late read waiting for a free cycle never takes the place of a hit and its slice never falls behind. Each read buffer keeps an order list of its place numbers, with the reads that can still make their deadline at the front, earliest first, and the late reads behind them, so a due read is always at a head. The places are written only on arrival.

While sch_rd takes a read every cycle, a late read finds a free cycle only where a held read or an idle tl_rd cycle left one. A late head that is 64 or more read numbers old therefore asks the ingress to skip one read acceptance, which frees a cycle of the merge 8 cycles later. The requests are at least 12 cycles apart, the time that one takes to arrive. The merge has 3 credits for the sch_rd port stage (its register and 2 places), because a place comes back three cycles after the pick.

Every other response channel uses a chain with one register per column, from column 0 in the west to column 3 in the east, with a buffer of WRITE_CREDITS, REFCNT_CREDITS, FPRESULT_CREDITS or WALK_CREDITS places (2) per slice. A column injects from its two slice buffers in turn, and only into an empty slot. An item on the chain always moves on, so no ready crosses a column. Each slot carries an owner, assigned to the four columns in turn at the west end, and a column leaves an empty slot alone while its owner, further east, has an item waiting. The waiting flags are registered and reach every column like the stop. In this way every column is sure of a quarter of the slots while the chain runs full, as the sch_wr and sch_rc chains do when one write is accepted every cycle, and it takes any slot that its owner does not need. Before this rule the east columns got only the slots that the others left, and their writes took up to about 115 cycles to sch_wr against at most about 55 in the other columns (test=workload, seed 8). The sch_wr, sch_rc and walk_req port stages raise a registered stop, which holds every column in the same cycle, while fewer than 5 places (6 for walk_req) are free, because up to that many items are still on the chain. The FP result chains never stop, because the reorder buffer always has the entry. The credit of a slice buffer returns one cycle after an item leaves it.

3.12 Buffer and credit sizes
----------------------------

The following table gives the buffers of the top and the reason for each depth.

+--------------------------+-------------------+--------------------------------------+
| Buffer                   | Depth             | Reason                               |
+==========================+===================+======================================+
| Read queue, write queue  | 1 + 4 each        | The registered readys need one spare |
|                          |                   | place, and short credit stalls are   |
|                          |                   | covered                              |
+--------------------------+-------------------+--------------------------------------+
| FP queue                 | 8                 | Fingerprints of accepted writes      |
|                          |                   | whose lookup has not left, the 3     |
|                          |                   | hash stages included                 |
+--------------------------+-------------------+--------------------------------------+
| Reorder buffer           | 32                | Indexed by seq[4:0]                  |
+--------------------------+-------------------+--------------------------------------+
| Places of unfilled lines | 32                | Pointers between their FP insert and |
|                          |                   | the sch_wr handshake of their        |
|                          |                   | filling write. test=workload used    |
|                          |                   | 18, and 16 places lowered its write  |
|                          |                   | rate to 986 per 1,000 cycles.        |
+--------------------------+-------------------+--------------------------------------+
| Translated-read buffer,  | READ_CREDITS +    | One place per credit. The late place |
| per slice                | LATE_CREDITS      | takes replays and fills, so they     |
|                          | (5 + 1)           | never hold a hit                     |
+--------------------------+-------------------+--------------------------------------+
| Write, refcnt, FP result | 2 each (the       | One place per credit                 |
| and walk buffers, per    | response credits) |                                      |
| slice                    |                   |                                      |
+--------------------------+-------------------+--------------------------------------+
| sch_rd port stage        | 1 + 2             | 3 merge credits cover the loop from  |
|                          |                   | the pick to the port and back        |
+--------------------------+-------------------+--------------------------------------+
| sch_wr and sch_rc port   | 1 + 5 each        | The chain may deliver up to 5 items  |
| stages                   |                   | after the stop rises                 |
+--------------------------+-------------------+--------------------------------------+
| walk_req port stage      | 1 + 6             | As above, with the forming register  |
+--------------------------+-------------------+--------------------------------------+
| Compare queue            | 16                | Results owed. A further dup write    |
|                          |                   | waits in the sch_wr port stage.      |
+--------------------------+-------------------+--------------------------------------+
| Compare relay            | 4                 | Credits of the egress                |
+--------------------------+-------------------+--------------------------------------+
| Request credit counters, | 8 (the request    | Each slice request queue has 8       |
| per slice and channel    | credits)          | places                               |
+--------------------------+-------------------+--------------------------------------+
| Walk word index          | 128               | SLICES x MSHR_ENTRIES walk ids       |
+--------------------------+-------------------+--------------------------------------+

The first synthesis of the top gave about 49,800 cells with 8 read credits and 4 on every other response channel. The credits were reduced to READ_CREDITS = 4 and 2 for the others (Kokshetau-DTC design review, SP-4). READ_CREDITS is 5 again, because at 9 cycles a read is picked two cycles after its rs_read_valid and its credit returns five cycles after the slice sent it. With 4 credits, four hits in a row to one slice, or three beside a late read in its buffer, held the next hit in the slice (test=workload in Verilator, seeds 7, 16, 17 and 28 of 33, 10 to 78 cycles). The fifth place adds 53 flops per slice to the egress.

4 Miss-status rules and ordering
================================

The rules below are those of the slice RTL. They keep one owner for every line in flight, keep the writes of one line in acceptance order and keep the slice free of deadlock. Section 4.12 compares them with the rules that the protocol models check.

4.1 Entries
-----------

An entry is a read miss, a remap or a write-back. Begins and flush reads take the lowest free entry and reads reserve the highest. A begin allocates only while at least three entries are free, so two are always left for reads and replays, which can then issue in back-to-back cycles and which a restart of their line may be waiting for (section 4.3). The last free entry goes to a flush read before a read. The following table gives the entry states.

+-----------------+--------------+---------------------------------------------------+
| State           | Kinds        | Leaves on                                         |
+=================+==============+===================================================+
| WAIT            | remap        | Woken and started without a hold (to LOOKUP)      |
+-----------------+--------------+---------------------------------------------------+
| LOOKUP          | remap        | LP result. A hit pins the way and goes to PARK, a |
|                 |              | miss goes to WALK1.                               |
+-----------------+--------------+---------------------------------------------------+
| WALK1, WALK1W   | all          | Level-1 request sent, word returned. V1 = 0 skips |
|                 |              | level 2 with pointer 0.                           |
+-----------------+--------------+---------------------------------------------------+
| WALK2, WALK2W   | read, remap  | Level-2 request sent, word returned               |
+-----------------+--------------+---------------------------------------------------+
| FILL            | read         | Install read and write done (to SENDRD)           |
+-----------------+--------------+---------------------------------------------------+
| SENDRD          | read         | rs_read sent, and the entry's own work is done    |
+-----------------+--------------+---------------------------------------------------+
| PARK            | remap        | Complete parked and old pointer known. Apply with |
|                 |              | a pinned write, or with an install read and       |
|                 |              | write.                                            |
+-----------------+--------------+---------------------------------------------------+
| APPLY           | remap        | After a compare mismatch, pinned write of the     |
|                 |              | fresh pointer                                     |
+-----------------+--------------+---------------------------------------------------+
| SENDWR          | remap        | rs_write sent, with rs_refcnt in the same cycle.  |
|                 |              | To WACC for dup = 0, WCMP for dup = 1.            |
+-----------------+--------------+---------------------------------------------------+
| WACC            | remap        | rq_accepted, and the entry's own work is done     |
+-----------------+--------------+---------------------------------------------------+
| WCMP            | remap        | rq_compare. Match: own work done. Mismatch: to    |
|                 |              | APPLY.                                            |
+-----------------+--------------+---------------------------------------------------+
| WBWRITE         | write-back   | Posted level-2 write sent, and the entry          |
|                 |              | completes                                         |
+-----------------+--------------+---------------------------------------------------+

When its own work is done, an entry with a dirty victim hands over to the victim's write-back (section 4.6), and otherwise it completes. The level-1 word is kept in the old-pointer field of a read or remap and in the new-pointer field of a write-back. The victim is kept as its tag and pointer, since it shares the entry's set. The walk, fill-response, write-response, auxiliary-load and restart arbiters are round robin over the entries.

4.2 LP lanes
------------

Each LP half serves one access per cycle. The read lane (new reads and replays) has priority. One auxiliary access per cycle uses a half that the read candidate leaves free. The auxiliary accesses are the remap start's LP read, install reads and writes, apply writes and flush reads and writes. An auxiliary access or a remap start that has waited BOUND_WAIT (8) cycles takes the half, and the read waits one cycle. A new read loses its lane for one cycle at most. In the cycle after an auxiliary access or a remap start took it, neither may take it again, because a hit has one cycle to spare before its deadline. That rule limits what one read loses, not what the reads behind it lose: while a slice takes a read every cycle, each lane cycle lost puts its later reads a cycle later until a cycle without a read, and the second loss sends a hit past its deadline. These losses are bank conflicts, and such a hit leaves as a late read (section 3.11). A replay therefore takes the lane only from a new read that cannot issue: at once when the new read has no held-read slot or read credit, since the replay may be what frees them, and in the cycle after the new read left the lane idle while waiting for its turn or an entry. While new reads come every cycle, a replay waits until the read window stops tl_rd_ready (section 3.8).

A read issues only with a free entry reserved for a miss, a held-read slot reserved (new reads), room in the slice's translated-read queue (new reads) or late queue (replays) and its turn in the arrival order (section 4.3). A read that finds no free entry waits even if it would hit. In the slice-level stream test (reads on 25% and writes on 12% of cycles, writes to cached lines of other sets) 99% of the hits took 4 cycles in the slice. The others waited for an auxiliary access that took the half, or behind an allocating begin.

4.3 Arrival order and arrival compare
-------------------------------------

Reads and remap-begins reach the slice on separate channels. A begin never arrives ahead of an older read, and a read arrives ahead of the begins of older writes of its line only with their count in its begins ahead (section 3.8). The slice ingress records the arrival order in a kind queue, one bit for each request waiting in either request queue and for each begin that a waiting read counted and that has not arrived (23 places). A read with begins ahead is recorded behind a place for each of them that earlier reads have not already recorded, and arriving begins fill the oldest such place, else join the end. A read and a begin that arrive in one cycle are recorded read first. When that begin belongs to an older write of the read's line, the top has counted it. A begin therefore stands ahead of every read that counted it, and the places not yet filled are always the youngest begins. The slice keeps the order by four rules.

- A new read issues in its arrival turn, or in the cycle that the begin just ahead of it allocates. It is then compared with that begin as well.
- A new read also issues ahead of its turn, passing the begins ahead of it. Its bit leaves the kind queue, and the begins ahead of it keep their order. Reads that pass a begin may take at most 32 entries for their misses, so they cannot keep three entries from coming free for it, and reads that hit or are held pass it freely. A read that passes a begin of its line, or that arrived with begins ahead, is parked (section 4.5). Its count is the number of begin allocations up to that of its line's youngest older write: the place of that begin in the begin queue's order, counting from 1, or every begin ahead of the read less the places recorded behind its own begin for the counts of older reads. A read with begins ahead whose begin has allocated meanwhile is compared like any other read. The key compare with the eight FIFO places of the begin queue is made one cycle ahead, on the read that the arrival register will hold, and registered by place, since a FIFO place keeps its begin until it leaves. Begins that arrive in that cycle are younger than every waiting read and are left out. The begin in the arrival register is compared in the read's own cycle, and the places are put in the queue's order after the register, so the compare from the port is no deeper than a plain match.
- A new remap-begin allocates only in its turn in the kind queue, so every older read has issued, and a read that counted it stands behind it.
- A remap does not start from the restart register while a released read of its line is ready to replay or in the replay register. The key compare is registered, and a restart also waits one cycle after any read is released.

No order numbers are compared, so the order holds however long an entry, a waiting begin or a held read lives. Together these rules keep one owner for a line that is not waiting. A read older than a remap can never miss after that remap has started, a read never passes an older begin of its line, because it waits on that begin's entry, and a remap-begin never passes an older read of its line (Kokshetau-DTC design review, SP-1, SR-4 and SP-2).

In its arrival cycle the 37-bit key of the read candidate is compared with the key of every valid entry, with the victim key of every entry that holds one, with the read in the macro stage when that read misses, and with a begin that allocates in the same cycle. A new read matches every entry of its line, because all of them are older. A replay does not match remap entries, because the remaps of its line that are older than it have completed and the younger ones have not started. It matches read-miss and write-back entries and victim keys. A new read that matches is held on the same-cycle begin's entry, else on the youngest entry of its line (the end of its chain of waiting remaps), else on the read miss in the macro stage. A parked read is not held by the compare but waits for its begin, which is younger than every entry of its line, also when that begin allocates in the read's own cycle. A replay is held on the lowest-numbered match. The macro read starts in any case, and its result is dropped for a held read.

4.4 Remap begins, starts and chains
-----------------------------------

A remap-begin allocates its entry when it leaves its arrival register and does not touch the LP then. A begin that finds no free entry waits in its queue. Its compare decides only whether it waits behind another entry of its line. Every remap then starts from the restart register. The start repeats the compare, skipping itself and every waiting entry, which are all younger remaps of its line, and issues the LP read on the auxiliary lane in the same cycle. A start that finds an entry or a victim key of its line, registered since its allocation, or a read of its line that misses in the macro stage, waits again. No start happens while an install or a flush holds the auxiliary lane (section 4.6), so the compare and the LP read see the set in one state. A new begin that can allocate has the compare before a waiting start, unless the start has waited 8 cycles. A start that the lock or a pending replay of its line stops gives the restart register back, so other lines are not held up.

Allocating without the LP read keeps the arrival cycle of a same-slice read free. When the begin read the LP on arrival, a read behind a same-cycle begin in its half waited 8 cycles (13 cycles instead of 4 in the slice-level testbench).

Waiting remaps of one line form a chain. A new begin waits on the youngest waiting remap of its line, else on the active entry of the line, which includes a read of the line that misses in the macro stage in the begin's cycle, or on the entry that holds it as a victim. Each entry keeps one successor flag for its key and one for its victim key. When an entry completes or hands over, its direct successor on its key is woken and goes through the restart register again. A successor on the victim key is woken only when the write-back completes. A release is seen in its own cycle and in the next, so an entry that starts to wait on a target in the cycle the target releases is still woken.

A start whose LP read hits pins the way and takes the old pointer. A miss walks the table for the old pointer and installs nothing yet. Remap-completes arrive in seq order for each slice and are matched to their entry by seq. A complete whose begin has not allocated waits at the head of its queue. Once the complete is parked and the old pointer is known, a remap that hit writes its pinned way and one that missed installs its line (section 4.6), both dirty with the new pointer.

4.5 Held reads and replays
--------------------------

Each of the 32 held-read slots is free, reserved for a new read in flight, parked on a begin, held on an entry (on its key or its victim key), ready, or in replay. A parked slot counts the slice's begin allocations down from the count of section 4.3, and one cycle after the allocation that ends its count it is held on the key of that begin's entry. Parked slots take their age from their macro stage like held ones. A read held on an entry's key is released when that entry completes or hands over, and a read held on a victim key when the entry completes. A read whose target releases in the read's arrival cycle is not held. The target's line is final in the LP by then, so the read's own macro read is used, and a miss allocates the entry that the read reserved. This is the case of a read taken one cycle after the sch_wr handshake of a write to its line, which would otherwise pay a replay. A read held on an entry that releases in its macro-stage cycle goes straight to ready. Ready slots replay oldest first, by an age matrix, through one replay register. A replay enters the arrival compare again and keeps its slot when it is held again.

No rule stops a remap from applying while replays wait. That rule deadlocked a full MSHR, because the blocked apply held the auxiliary register, fills needed it and the replay needed a free entry. Its purpose is met by the start rule of section 4.3, so no remap of the line of a pending replay can start.

4.6 Installs, pins, set lock and hand-over
------------------------------------------

An install (a fill, or a remap whose line missed) reads its set on the auxiliary lane and locks the lane. In the read's macro stage it chooses an invalid unpinned way, else a pseudo-random unpinned way from the LFSR: the first unpinned way at or after way random[1:0], counting round the four ways. The slice's LFSR is 16 bits wide with taps 16, 14, 13 and 11, holds 1 while the slice is in reset and steps once every cycle; bit 2 chooses the FP insert's way (section 4.8). If all four ways are pinned it unlocks and retries later. The pin of the chosen way and a dirty victim's tag and pointer are recorded at the end of that macro stage, and arriving requests are compared with the victim key from then on. The write follows in a later cycle, and no other auxiliary access (a start, an apply, a flush access or another install) runs between the read and the write.

An entry pins the way of its line from the macro stage of the LP read that found it, or of its install read, until it completes or hands over. No install evicts and no flush writes back a pinned way. A remap whose LP read hit writes its pinned way directly on apply, without a second read.

When an entry's own work is done (a fill's rs_read is sent, a remap's write is accepted or its compare matched) and it holds a dirty victim, it hands over. It releases the reads held on its own key and wakes its key successor, drops its pin, takes the victim's key and pointer and walks as the victim's write-back. An install therefore never needs a second entry.

4.7 Flush
---------

LP_FLUSH sweeps the sets in order on the auxiliary lane. A flush read needs a free entry, which it reserves, and it gives the auxiliary register back while no entry is free, because fills that would free one need the register. The flush read locks the lane like an install. In its macro stage the first dirty unpinned way gets a write-back entry, allocated at the end of that stage, and the way is written clean before the lock is released. The set is then read again until no dirty way is left. A pinned dirty way makes the sweep read that set again later. A remap that hit keeps its way pinned until its remap-complete, which the reorder buffer sends only with a pointer for the write. The entry of a dup write keeps its way pinned until its compare is settled, and a failed compare takes a fresh pointer. While such a write waits for a region, the sweep therefore waits too, and it writes the line back with the new pointer once the next region has been given (section 3.6). The slice reports done when the sweep is over and every write-back that it held between the command's arrival and the end of the sweep has sent its walk write to the walker. These include the write-backs of dirty victims, whose ways the install has already written clean, so a line that was dirty at the command and was evicted before the sweep reached its set is waited for too. A write-back that starts after the sweep is not waited for, so the flush ends under continuous traffic. LP_FLUSH_BUSY falls later, once the walker has sent the walk writes on walk_req (section 3.6).

A remap-begin that arrives in the flush's macro-stage cycle does not see the new write-back entry. It starts only through the restart register, which waits while the flush holds the lane, and its start compare then finds the write-back entry and waits on it. A read of the line in that cycle hits, because the line is still in the set.

4.8 FP pipeline
---------------

The FP macros serve one access per cycle. Lookups and inserts alternate when both wait. A lookup reads both ways of its set, compares the partial fingerprint with the valid ways and issues only with room in the 4-deep result queue. Results leave in lookup arrival order with FP result credits. An insert reads its set, then writes the way that holds the same partial fingerprint, else an invalid way, else a pseudo-random way, and no other FP access runs between the read and the write. While lookups also wait, each insert takes 4 cycles (its read, its macro stage, its write and one lookup), and at most 7 inserts are ahead of it, because FPINSERT_CREDITS is 8. Outside FP_INVALIDATE an insert therefore issues within 4 + 4 x 7 = 32 cycles after it reaches the slice and is written 2 cycles later, so a lookup that reaches the slice 34 or more cycles after the insert reads it. The insert is sent at its write's retirement and reaches the slice before that write's sch_wr handshake, so the lookup of a write accepted 34 or more cycles after the handshake reads it. An insert can therefore be written before its line is filled, and a lookup can return a line that is not yet filled. The reorder buffer does not use such a candidate (section 3.9). The place of the pointer is freed 2 cycles after the filling write's handshake, so a write accepted 34 or more cycles after it uses the candidate, unless FP_INVALIDATE drops it (section 3.6).

FP_INVALIDATE first writes the inserts that were queued when the command arrived, while lookups go on. Inserts that arrive later wait. It then clears the 128 words of all four macros, with no lookups, waits until the result queue is empty and pulses rs_done. The top sends the command only after the CMD write, so every insert sent before the CMD write is in the slice's queue when the command arrives and is cleared. The top ends the command as section 3.6 gives.

4.9 Order across the two channels
---------------------------------

The top sends every read to its slice no later than the remap-begin of any write accepted after that read. A read may reach its slice ahead of the begins of older writes of its line, and it then carries their count (section 3.8). Reads pass waiting writes at the top and waiting begins in the slice, whatever their lines. The slice keeps the order of each line by the rules of section 4.3: a read behind an older write of its line that has not allocated its entry is parked until it has, and then waits on that entry. A read therefore never passes an older write to its line (Kokshetau-DTC design review, SR-4), and a newer write never passes an older read of its line (SP-2). A write burst to one slice, which fills its entries, holds only the reads of the lines it writes, and those reads hold no other read while fewer than 32 reads of the slice are held (SP-7). Their replays take the read lane only from a new read that cannot issue (section 4.2) and return on the late credits (section 3.11), so they do not slow the slice's later hits either. A slice that holds 32 reads takes its next read once one of them leaves. That read waits in the slice's arrival register, the reads behind it wait with it, and once the slice's lookup credits run out the reads of every slice wait at the top, since reads leave the top in order.

4.10 Freedom from deadlock
--------------------------

Every wait in the slice ends for one of the following reasons.

- An install never needs a free entry, because a fill or remap with a dirty victim becomes that victim's write-back.
- A read or replay issues only with an entry reserved, and a new read only with a held-read slot reserved. A begin leaves two entries free for them.
- Reads that pass a begin take at most 32 entries for their misses, so they cannot keep entries from coming free for it. A parked read takes no entry, and the begin that it waits for stands ahead of it in the kind queue, at a place recorded on the read's arrival when the begin had not yet arrived, so that begin allocates behind older begins only, never behind a read that waits for it. A new read that waits for a held-read slot therefore waits only for parked and held reads, each of which waits for a begin ahead of it in the kind queue or for an entry.
- A late read waits for a late credit, which the top returns when the merge picks the read in a free cycle (section 3.11). A replay waits for a new read only while that read can issue, and new reads stop once the read window closes (section 3.8), so a ready replay always gets the lane.
- A flush read gives the auxiliary register back while no entry is free.
- A write-back completes on sending its walk write, which needs only a walk credit.
- LP_FLUSH waits only for the write-backs held before its sweep ended.
- A flush read that meets a way pinned by a write that waits for a pointer waits until the next region is given, and FP_INV_BUSY, which refuses region writes, does not wait for such writes, also while FP_INVALIDATE waits behind LP_FLUSH (section 3.6).
- No apply waits for replays (section 4.5).
- The allocator closes tl_wr_ready before an accepted write could wait for a pointer.
- A miss or a unique write that waits for a place of an unfilled line waits only for writes that have retired, whose sch_wr handshakes need no later retirement.
- A dup write enters sch_wr only with a place in the compare queue, so every result can be taken.

The data path must return every compare result, the walk responder must answer every walk read, and the outputs must be drained. Clearing ENABLE does not stop the walk responses or the compare results (section 3.7).

These reasons make every wait end, but how late depends on the entry count E. When N requests to distinct lines of one slice all miss and none waits on another entry of its line, an entry holds each request for at most three walk round trips (level 1, level 2 and the level-1 read of its victim's write-back, whose level-2 write is posted). A round trip takes the responder's latency L plus 14 cycles. The other waits of an entry (the restart register, the auxiliary lane, the walk grant, sch_wr and the write-accepted notice) are shared round robin and are allowed 32 cycles per entry, at least twice the longest measured. While requests wait, at least E - 2 entries are busy, because a begin allocates whenever three are free. Every request of the traffic has therefore completed within the following bound, in cycles from the first request offered::

    T = ceil(N / (E - 2)) x (3 (L_max + 14) + 32 E)

The following table gives the bound for the traffic of DR-01 (64 writes and 16 reads, L_max = 250) beside the phase measured by test=dr01 (seed 1, walks of 150 to 250 cycles, and in the last column a copy of the test program with every walk at 250) in the project's simulator. At 8 and 10 entries the phase takes longer than the 5,000 cycles of the first DR-01 case, which is why the entry sweep of section 8.2 saw that case fail. Every write completes, and no count stalls.

========  ===========  ================  ====================
Entries   Bound        Phase, measured   Phase, walks all 250
========  ===========  ================  ====================
8         14,672       7,745             9,350
10        11,120       5,875             7,408
16        7,824        3,616             4,271
20        7,160        2,670             3,387
========  ===========  ================  ====================

The 32 cycles per entry come from measurement and are not derived from the RTL. The bound also leaves out chains of remaps to one line, which add the waits of section 4.4.

4.11 Assertions
---------------

The RTL and the testbench check the invariants in the following table.

+-------+----------------------------------------------+-----------------------------+
| Id    | Invariant                                    | Checked by                  |
+=======+==============================================+=============================+
| A1    | No two valid entries that are not waiting    | RTL assertion in dtc_mshr   |
|       | share a key.                                 |                             |
+-------+----------------------------------------------+-----------------------------+
| A2    | No LP set holds one valid tag in two ways.   | RTL assertion that an       |
|       |                                              | install never finds its own |
|       |                                              | line in its set             |
+-------+----------------------------------------------+-----------------------------+
| A3    | A read hit issues its macro read in its      | RTL assertion in dtc_mshr   |
|       | arrival cycle, unless an auxiliary access    |                             |
|       | takes the half, an older begin has not       |                             |
|       | allocated, a resource is not free or a       |                             |
|       | replay has priority.                         |                             |
+-------+----------------------------------------------+-----------------------------+
| A4    | No pinned way is chosen as a victim or       | By construction of the      |
|       | written back by the flush.                   | victim and flush choice,    |
|       |                                              | with no assertion           |
+-------+----------------------------------------------+-----------------------------+
| A5    | The remaps of one line are applied in seq    | The testbench's check of    |
|       | order.                                       | translated writes           |
+-------+----------------------------------------------+-----------------------------+

The RTL also asserts that a read leaves the ingress with the count of its begins ahead that the write queue holds, that a read that counts only the begin allocating beside it is of that begin's line, that a parked slot never counts past its begin, that a begin sent beside a younger read of its line is counted in that read's begins ahead, that reads and begins are taken only in their turn (section 4.3), that a begin sent beside a read belongs to a write accepted after that read, that a replay never meets a started remap of its line, that begin, read and flush never take one entry, that a waiting begin finds the end of its line's chain, that walk words, write-accepted notices and compare results arrive only for an entry waiting for them, that no pointer of an unfilled line is kept in two places, and that no queue, buffer or credit counter overflows.

4.12 Model findings and the rules as built
------------------------------------------

The protocol models found nine counterexamples and a rule for each (Kokshetau-DTC protocol models, section 5). The following table gives, for each, the rule that the RTL implements. The status of each is kept in Kokshetau-DTC design review.

+------------+------------------------+----------------------------------------------+
| Case       | Model's rule           | Rule as built                                |
+============+========================+==============================================+
| MC-1, MC-4 | OLDER_READ_FIRST       | A wider rule. The ingress holds a write      |
|            |                        | until every older read has left, and the     |
|            |                        | slice lets a begin allocate only after every |
|            |                        | older read of any line has issued. A remap   |
|            |                        | does not start while a released read of its  |
|            |                        | line waits to replay (section 4.3).          |
+------------+------------------------+----------------------------------------------+
| MC-2       | INSERTS_BEFORE_CLEAR   | As the model. The slice writes the inserts   |
|            |                        | queued at the command before it clears       |
|            |                        | (section 4.8).                               |
+------------+------------------------+----------------------------------------------+
| MC-3       | PIN_BY_KEY             | Not built. A begin allocates without an LP   |
|            |                        | access, and its start repeats the compare,   |
|            |                        | victim keys included, in the cycle of its LP |
|            |                        | read and never while an install holds the    |
|            |                        | lane (section 4.4). The models do not check  |
|            |                        | this rule.                                   |
+------------+------------------------+----------------------------------------------+
| MC-5       | TABLE_WRITES_IN_ORDER  | A duty of the walk responder (Kokshetau-DTC  |
|            |                        | interface specification, section 5.3). The   |
|            |                        | walks of one slice, and so all walk writes   |
|            |                        | of one host line, leave in order.            |
+------------+------------------------+----------------------------------------------+
| MC-6       | REPLAY_BLOCKS_OWN_LINE | Not built, and neither is the rule it        |
|            |                        | replaced. No apply waits for replays, no     |
|            |                        | remap starts while a replay of its line is   |
|            |                        | pending, and a begin leaves two entries free |
|            |                        | (sections 4.1 and 4.5). The models do not    |
|            |                        | check this rule.                             |
+------------+------------------------+----------------------------------------------+
| MC-7       | FLUSH_IN_MACRO_STAGE   | The allocation at the end of the macro       |
|            |                        | stage, with an entry reserved at the read,   |
|            |                        | is built. The hold of a same-cycle request   |
|            |                        | is not. A same-cycle begin is caught by its  |
|            |                        | start compare (section 4.7).                 |
+------------+------------------------+----------------------------------------------+
| MC-8       | SAME_CYCLE_RELEASE     | As the model, for held reads and for waiting |
|            |                        | remaps. A release is seen in its own cycle   |
|            |                        | and in the next (sections 4.4 and 4.5).      |
+------------+------------------------+----------------------------------------------+
| MC-9       | FLUSH_TAKES_LOCK       | As the model. The flush locks the whole      |
|            |                        | auxiliary lane from its read to its clean    |
|            |                        | write (section 4.7).                         |
+------------+------------------------+----------------------------------------------+

The RTL also differs from decisions that the models made where the specification was silent (Kokshetau-DTC protocol models, section 6). An entry that hands over drops its pin at once instead of keeping it until the write-back completes. An install locks the whole auxiliary lane instead of its set and chooses its way in the read's macro stage, which no pin can change before the write. New reads go before replays, and a replay takes the lane after 8 cycles, while the model's arbiter served replays first and no other arbiter was checked. A read whose target releases in its arrival cycle uses its own macro read in the RTL, while the model replays it.

5 Floorplan
===========

5.1 Slice
---------

The slice outline was fixed at the RTL freeze from the routed slice of the frozen RTL, which stood at 57.3% utilization on a core of 144.02 x 140.13 um. The core was grown to the specification's 56% at the same aspect ratio, on whole sites (0.054 um) and whole rows (0.27 um), with the core margin of 2.16 um on each side. The following table gives the outline, which the slice layout settings hold as the frozen core.

+--------------------------+----------------------------+----------------------+
| Item                     | Size                       | Area                 |
+==========================+============================+======================+
| Core                     | 145.638 x 141.75 um        | 20,644 um2           |
+--------------------------+----------------------------+----------------------+
| Die (slice abstract)     | 149.958 x 146.070 um       | 21,904 um2           |
+--------------------------+----------------------------+----------------------+

The plan assumed an outline of 114 x 111 um for about 7,100 um2 of cells and macros. The slice grew with its cell count (section 8).

The 56% counts the area of the finished slice's cells, taps and macros over the core, fillers excluded, and so includes the clock tree, the hold buffers and the repair after the tree. These are inserted after the placed stage, so the floorplan and scan check holds each stage to its own figure, as the following table gives. The area added after placement was read on run R1 (commit 34032e5), whose placed slice holds 10,966 um2 and whose finished slice holds 11,565 um2, so 600 um2 or 2.9 points of the core. Both stages keep a tolerance of 1.5 points. A placed slice within its band therefore finishes within the finished band when the later stages add their planned 2.9 points.

+-------------------------+-----------+---------------------------------------------+-------------+
| Stage                   | Planned   | Derivation                                  | Tolerance   |
+=========================+===========+=============================================+=============+
| Finished (after         | 56.0%     | Routed area of the frozen RTL over the      | 1.5 points  |
| routing and fillers)    |           | frozen core, as the outline was sized       |             |
+-------------------------+-----------+---------------------------------------------+-------------+
| Placed (legal cells,    | 53.1%     | 56.0% less the clock tree, hold buffers and | 1.5 points  |
| chains stitched)        |           | repair after the tree (2.9 points)          |             |
+-------------------------+-----------+---------------------------------------------+-------------+

The pin edge faces the spine. An interface strip along it holds the request queues, the MSHR and the response queues. The twelve macros stand in three columns of four on the side away from the pin edge, as the following sketch shows for a slice in the south row.

::

   +-------------------------------------------------+  pin edge (to spine)
   | interface strip: queues, MSHR, response queues  |
   +--------+------------+--------+--------+---------+
   | LP w0  |  LP read   | LP w2  | FP w0  |  FP     |
   | LP w1  |  path      | LP w3  | FP w1  | compare |
   | pins ->|            |<- pins | pins ->|         |
   +--------+------------+--------+--------+---------+

The macros have their signal pins on one 21.6 um edge, the west edge when placed R0. Column A (LP ways 0 and 1) is placed MY, so that its pins face east. Column B (LP ways 2 and 3) is placed R0 and faces west, so both LP columns face the LP read path between them. Column C (FP ways 0 and 1) is placed MY, back to back with column B, and faces the FP compare logic at the east edge. A column is 4 x 21.6 = 86.4 um tall, plus the gaps between macros.

Slice signals route on M1 to M6. Slice supplies stay at or below M6, so M7 stays free over the slice for the top's north-south wires.

5.2 Top
-------

The die is 2:1. Four slices stand in a south row, placed R0, and four in a north row, placed MX, so that every slice's pin edge faces the spine between the rows. The top's outline is derived from the slice abstract, the channels and the top's own area, as the following table gives.

+--------------------------+----------------------------------------------------+
| Part                     | Derivation                                         |
+==========================+====================================================+
| Width                    | West block + 4 x slice width + 3 channels + east   |
|                          | block                                              |
+--------------------------+----------------------------------------------------+
| West and east blocks     | At least 26 um each, full height. West: ingress    |
|                          | and hash. East: walker and egress.                 |
+--------------------------+----------------------------------------------------+
| Channels between slices  | At most 10 um (the specification's maximum)        |
+--------------------------+----------------------------------------------------+
| Height                   | Width / 2, rounded up to whole rows (0.27 um)      |
+--------------------------+----------------------------------------------------+
| Spine                    | Height - 2 x slice height, at least 42 um, for     |
|                          | the router, reorder buffer, allocator, APB and     |
|                          | registers                                          |
+--------------------------+----------------------------------------------------+

**Top outline on the frozen slice.** The following table gives the top's outline on the frozen slice outline of section 5.1, as the routed top (run T6) has it. The plan was a die of 538 x 269 um with slices of 114 x 111 um and a 42 um spine.

+--------------------------+----------------------------------------------------+
| Part                     | Size                                               |
+==========================+====================================================+
| Die                      | 682.020 x 341.010 um, 232,576 um2, 2:1             |
+--------------------------+----------------------------------------------------+
| Slices                   | 8 x 21,904 um2 = 175,235 um2 (75% of the die)      |
+--------------------------+----------------------------------------------------+
| Channels between slices  | 9.882 um in both rows                              |
+--------------------------+----------------------------------------------------+
| West and east blocks     | 26.27 um each                                      |
+--------------------------+----------------------------------------------------+
| Spine                    | 48.87 um, from y 146.07 to 194.94 um               |
+--------------------------+----------------------------------------------------+

::

   north edge: apb_*, pclk, presetn
   +-------+--------+--+--------+--+--------+--+--------+-------+
   |       | S4 (MX)|  | S5 (MX)|  | S6 (MX)|  | S7 (MX)|       |
   | west  +--------+--+--------+--+--------+--+--------+ east  |
   | block |   spine: router, allocator, APB, registers | block |
   | tl_*  +--------+--+--------+--+--------+--+--------+ sch_* |
   |       | S0 (R0)|  | S1 (R0)|  | S2 (R0)|  | S3 (R0)| walk_*|
   +-------+--------+--+--------+--+--------+--+--------+-------+
   south edge: clk, rst_n, scan_*

The port groups sit on the edges shown, the APB and test pins in the middle channel of their edge. The 512-bit write line never leaves the west block, and the 512-bit walk response enters the east block directly. The top routes signals on M1 to M7. Over a slice only M7 is free, and it runs north-south, so every east-west bus stays in the spine and the APB and test wires come down the middle channels on M5 and M7. M8 and M9 carry power only.

The channels hold no cells: they have no rows and carry a hard placement blockage. The spine's rows stop 4.32 um (sixteen rows) short of the slices' pin edges, where each slice brings its 711 pins down on M5, so that the spine's outer tracks are left to those wires. The spine's logic is placed at a density of 0.25.

5.3 Spine wiring
----------------

The spine carries the request buses, the read buses and the chained response channels. The plan counted the horizontal tracks of a 42 um spine as given in the following table.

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

The spine's own cells use most of M2. Taking 30% of M2 and 80% of M4 and M6 as usable gives about 1,550 tracks for the buses. The widest cut was expected between columns 2 and 3, which the read buses of six slices cross. The following table counts the wires there from the channel widths of section 9 of Kokshetau-DTC interface specification, taking every valid and credit as crossing.

+--------------------------------------------------+------------+
| Group                                            | Wires      |
+==================================================+============+
| Broadcast requests (361 payload bits and 72      | 433        |
| valids)                                          |            |
+--------------------------------------------------+------------+
| Translated-read buses of six slices (54 each)    | 324        |
+--------------------------------------------------+------------+
| Chained write, refcnt, FP result and walk        | 275        |
| channels                                         |            |
+--------------------------------------------------+------------+
| Credits, done and ready of the eight slices      | 94         |
+--------------------------------------------------+------------+
| Total                                            | 1,126      |
+--------------------------------------------------+------------+

The cut needs about 1,130 of the 1,550 usable tracks, a margin of 27%. The spine route check (make toplevel-dr09) routes the placed top globally with the kit's adjustment of 0.25 on M2 to M7 and fails on any overflow in the spine (Kokshetau-DTC design review, DR-09). On the frozen slice outline it passed on run TS1 (commit eeb9e5d), with 1,323 nets across the widest column boundary, between columns 1 and 2, and failed on run T7 with 4 gcell edges on M4 and 1 on M6 one track over. Those edges stood in the gcell columns of the top's M5 straps, whose via stacks from the rails took an M4 track in every row and filled 94% of M4 there, against 81% beside them. The top's own vertical straps are therefore on M3, joined to the rails by V2 alone and to the M6 straps by stacks with a single row of cuts (section 5.4). On grid G8 (commit 2afdb66) the check passes, and the same placement routes without overflow up to an adjustment of 0.32 (Kokshetau-DTC runs, spine record). On release 1.5's layout of run R7 (grid G9) it failed by one M4 track at the mouth of the north middle channel, in a band along the north slices' pin edges that the check's route holds at capacity (Kokshetau-DTC runs, spine record, section 9). With the slice's walk, write and reference-count pins in a span of their own, the spine's rows stopped sixteen rows short of the slices, the spine placed at a density of 0.25 with the check's router adjustment, and the placement routed as the check routes it and spread round any gcell over capacity, it passes after the third round on the layout of runs R9 and R10 (Kokshetau-DTC runs, spine record, section 10). The check's route still holds the spine near capacity at 0.25, so a small move of cells shifts the gcells over capacity rather than removing them. The following table gives the spine's tracks at the check on G8, summed over its gcells.

+----------+--------------+---------------+---------------+----------+----------+
| Layer    | Direction    | Capacity      | Usage         | Share    | Overflow |
+==========+==============+===============+===============+==========+==========+
| M2       | horizontal   | 1,403,350     | 985,279       | 70%      | 0        |
+----------+--------------+---------------+---------------+----------+----------+
| M3       | vertical     | 1,504,570     | 647,909       | 43%      | 0        |
+----------+--------------+---------------+---------------+----------+----------+
| M4       | horizontal   | 1,128,205     | 803,562       | 71%      | 0        |
+----------+--------------+---------------+---------------+----------+----------+
| M5       | vertical     | 1,130,535     | 429,551       | 38%      | 0        |
+----------+--------------+---------------+---------------+----------+----------+
| M6       | horizontal   | 846,430       | 658,833       | 78%      | 0        |
+----------+--------------+---------------+---------------+----------+----------+
| M7       | vertical     | 846,326       | 393,120       | 46%      | 0        |
+----------+--------------+---------------+---------------+----------+----------+

The layout's own global route, after the clock tree and its repairs, keeps 20% of M2 and 15% of M3 to M7 back for the detailed router and for later ECOs. On TS1, with the M5 straps, these margins left one gcell edge over at the west edge, and the route ran at 10% and 5%. On G8 both global routes of the layout pass at 20% and 15%. The detours that the larger margins cause are repaired on the routed top's extracted wires, where the ECO repairs setup below a slack of 40 ps.

5.4 Power grid and IR drop
--------------------------

The slice grid has M1 and M2 rails, M5 straps that also cross the macros to reach their M4 supply pins, and M6 straps that carry the slice's supply pins VDD and VSS. The top has an M8 and M9 mesh of 1.2 um straps, one of each rail every 5 um, and M7 straps of 0.544 um every 20 um with a pair on each slice column's centre line, which join the mesh to the slices' M6 pins. Each M7 strap joins M8 every 5 um. Over its own area the top has M1 and M2 rails, M3 straps of 0.09 um in pairs every 8.64 um and M6 straps of 0.288 um in pairs every 8.64 um. In the strip between the west edge and the first slice column, where the ``tl_`` pins' input buffers stand, VDD has one more M3 strap at 2.48 um and one more M7 strap at 2.0 um from the edge, so that it is fed there as closely as VSS, whose first straps the pattern puts at 3.8 um (M3) and 5 um (M7). The M3 straps take no M4 track (section 5.3). The mesh is fed at bump points at most 50 um apart for each rail, and the top's grid places them 40 um apart on the M9 straps.

The specification allows a static IR drop of 2% per rail in all, and the drops of the two levels add. The budget is split 0.5% to the slice and 1.5% to the top, because the slice grid is short and dense while the top carries the current of 96 macros from the bumps. At the 0.7 V nominal supply these are 3.5 mV and 10.5 mV. The whole sign-off of the frozen slice (run S7) measured a static drop of 0.39% (2.7 mV) in the slice. The top's ir check on grid G8, with each slice drawing its own 46.8 mW, measured 1.34% (9.35 mV) on VDD and 1.31% (9.20 mV) on VSS, and the two levels add to 1.72% and 1.70% (Kokshetau-DTC runs, top power grid record). On the layout of release 1.5, whose ``tl_`` input buffers also drive the read address compare, grid G8 left VDD at 1.77% at the west edge; with the west strip's VDD straps (grid G9) the whole sign-off of release 1.5 (run R7) measured 1.36% (9.49 mV) on VDD and 1.32% (9.27 mV) on VSS at the top, at slices' terminals, and with the slice's 0.38% and 0.39% the levels add to 1.74% and 1.71%. On grid G2 the M7 strap between its joints to a mesh of 10 um pitch had left the top at 1.69% and 1.64%.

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

The only crossings are the APB bridge and the core status. The bridge passes a request and its acknowledge through a dtc_sync in each direction. The address, write data and read data are held stable from before the request rises until the acknowledge returns, so their paths are bounded to one period of the receiving clock and not timed as synchronous. The core status (INIT_DONE) reaches pclk through a dtc_sync. An access takes 4 to 6 pclk cycles in its access phase.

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

tl_wr_data feeds the first XOR levels of the hash before its first register, which the 585 ps left inside must hold. The slice boundary is registered on both sides, and each side may use 40% of the period (500 ps) from its register to the pin. The slice's pin edge faces the spine, so the wire between the two sides is short.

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

The arrival compare runs in cycle 3, beside the macro address path. The following table gives its estimate, with 33 comparators of 37 bits (16 entry keys, 16 victim keys and the read in the macro stage).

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
| Join with valid and kind                         | 30 ps      |
+--------------------------------------------------+------------+
| OR of the matches                                | 80 ps      |
+--------------------------------------------------+------------+
| Hold register setup                              | 30 ps      |
+--------------------------------------------------+------------+
| Clock skew and 5% OCV                            | 50 ps      |
+--------------------------------------------------+------------+
| Total                                            | 510 ps     |
+--------------------------------------------------+------------+

This leaves about 700 ps. With 20 entries the fan-out grows by one buffer stage. The begin candidate has a second set of comparators of the same size. The compare and the macro-stage decisions are kept short as follows.

- The begin candidate (new begin or start) is chosen from registered signals only.
- The replay priority and the set match for the pinned-way mask are registered a cycle ahead.
- Entry releases are registered. A waiting entry wakes on a release in the current or the previous cycle, and a held read checks the previous cycle's releases in its macro stage. An entry allocated in a cycle cannot release in that cycle, so the late check sees exactly the releases that the compare missed.
- Successor flags are set from the one-hot chain end, not from an encoded index.
- Response credits from the top go straight into the credit counters.

The whole sign-off of the fourth slice layout, made before the RTL freeze, measured a setup slack of +84 ps at the slow corner and a hold slack of +6.2 ps at the fast corner.

6.3 Clock gating
----------------

Clock gates are the kit's integrated clock gate behind the wrapper dtc_clock_gate, with its test enable on scan_en, so every gated clock runs in shift. They are placed in the RTL on register groups with one load enable. These are each queue row, arrival register, held-read slot and entry field group in the slice, and each entry of the reorder buffer, the compare queue, the word index, the read buffers and every FIFO built on dtc_gated_fifo in the top. Such registers carry no hold multiplexer. Synthesis may infer more gates.

6.4 Resets
----------

rst_n and presetn are asserted asynchronously and released through a dtc_reset_sync in their own domain (two flops). The top synchronizes rst_n once per block (west, spine and east), so that no release net spans the die. The blocks may leave reset one cycle apart while every port is still closed. The slices take the spine's reset and register it again. All other flops have synchronous resets, because no scan flop of the kit has an asynchronous one. Each clock must therefore run while its reset is low. The synchronizers have no bypass, so in every mode, scan_mode included, each synchronizer asserts its reset with the port and releases it two edges of its clock after the port rises. The behaviour of each domain in reset is given in Kokshetau-DTC interface specification, section 7.

6.5 Scan
--------

Every flop is a scan flop except those of the reset synchronizers. The kit's scan flops have only an inverted output, and DFFHQx4 and DFFLQx4, which have no scan version, are not used. Flops are swapped for scan flops after the floorplan, by the project's own scripts. Each slice has four chains on clk. scan_en is driven by a buffer tree.

Top chain k (0 to 3) passes chain k of all eight slices and then a share of the top's own clk flops. The slice links are part of the top's RTL, in the order that suits the floorplan, starting from the scan pins at the middle of the south edge. The layout keeps them, and after global placement it stitches the chain's share of the top's clk flops by location between u_slice_2 and scan_out[k]. Once the clock trees are built, the top's flops of each clock are ordered again along their tree, leaf by leaf, and each chain takes the same number of them as before, so that a shift path rarely crosses between distant branches of the tree. Chain 4 holds the pclk flops alone. No chain ends on the first stage of a synchronizer.

The following table gives the order of the slices on each of chains 0 to 3.

=========  ===========  ======================================================
Position   Slice        Place
=========  ===========  ======================================================
1          u_slice_1    South row, second column from the west
2          u_slice_0    South row, west column
3          u_slice_4    North row, west column
4          u_slice_5    North row, second column
5          u_slice_6    North row, third column
6          u_slice_7    North row, east column
7          u_slice_3    South row, east column
8          u_slice_2    South row, third column
=========  ===========  ======================================================

The slice order was moved into the RTL after the freeze, as section 10 gives. Before, the RTL linked the slices in index order and the layout re-linked them by location, so that the equivalence checks of the routed top found 32 slice scan inputs driven other than the RTL drives them. With scan_en low the slices' scan inputs are not read, so the function is unchanged.

The following table gives the chain lengths of the routed top of commit bbc6cdc, in flops, each slice chain counted at its length in the signed-off slice.

=======  =====  ============  ===========  ========
Chain    Clock  Top's flops   Slice flops  Length
=======  =====  ============  ===========  ========
0        clk    3,883         8 x 2,231    21,731
1        clk    3,884         8 x 2,232    21,740
2        clk    3,883         8 x 2,232    21,739
3        clk    3,882         8 x 2,232    21,738
4        pclk   86            none         86
=======  =====  ============  ===========  ========

6.6 Clock trees
---------------

Each level has one tree on clk from its clock port, built by the router's tree builder from LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f root) for a register clock slew of 45 ps and a skew of 30 ps. At SS an LVT buffer level with its M5 wire takes 35 to 45 ps, about a third less than an RVT one at the same load, and a BUFx12f leaks 8 nW at TT. The tree is estimated at M5's resistance, where its trunks run.

The slice's tree reaches 8,927 flops and 12 macro clock pins through 5 to 7 levels of buffers and clock gates. Each clock gate is moved to the centre of the registers that it clocks before the tree is built, so that a gated branch is no deeper than a free one, and each macro is clocked by a BUFx8 of its own beside the nearest ungated leaf buffer, so that it is clocked with that leaf's registers. The top's tree reaches the eight slice clock pins through 6 levels across the die, and its own registers through 11 to 13, the levels beyond the slices' being the delay that balances the top's registers against the slices' flops. The following table derives the planned insertion delay of both levels at SS, without derates, from the levels.

+-------------------------------------------+-------------------------+-----------------+
| Sinks                                     | Levels (mean)           | Planned at SS   |
+===========================================+=========================+=================+
| Slice flops and macros, from the slice's  | 5 to 7 (5.8), 40 ps     | 230 ps mean,    |
| clk pin                                   | each                    | 260 ps at most  |
+-------------------------------------------+-------------------------+-----------------+
| Slice clock pins, from the top's clk port | 6, 50 ps each over the  | 300 ps          |
|                                           | die's longer wires      |                 |
+-------------------------------------------+-------------------------+-----------------+
| Top registers, from the top's clk port    | slice pin and slice     | 530 ps mean     |
|                                           | tree                    |                 |
+-------------------------------------------+-------------------------+-----------------+

Release 1.4 (run R5, make hold-census) measures 212.8 to 252.5 ps at the slice's sinks (mean 234.7 ps) without derates, and 299.9 to 312.6 ps at the slice clock pins and a mean of 543.2 ps at the top's registers with the late derate. The skew of each tree is the builder's limit of 30 ps plus what routing adds, so the slice's sinks spread over about 40 ps around the mean. The top's registers are balanced against the slices' flops, with the slices' own tree taken from their timing views at the clock pin's slew. A slice whose flops the tree starts more than 20 ps early gets trim buffers ahead of its clock pin.

The input ports count their minimum delay of 0 from the mean clock arrival at the registers, which shares no clock path with the capturing register, so the 5% derates take about a tenth of the latency off each input's hold slack. The registers that take the ``tl_`` and ``walk_`` inputs straight to D (the walk response word and the transaction FIFOs' entries) are therefore clocked 35 to 55 ps before the mean, each clock gate behind a chain of its own of one to three buffers from a net higher up the tree, as timed on placement estimates when its chain is placed. Once all nine chains stand, the leads are 28.5 to 50.8 ps. The port skew that the specification allows is 5% of the period (62.5 ps) from the mean clock arrival at every corner, so the aim of 55 ps leaves 7.5 ps for the other gates, legalizing and routing. Release 1.4's sign-off reads a port skew of 58.7 ps at the top and 20.8 ps at the slice (run R5).

7 Power
=======

The macros draw 115 mW by the specification's count of 1.2 mW per macro. The logic power is taken from the activity of the sustained workload run of the testbench. Clock gating of the wide registers and the half select of the macros, which enables four of the eight LP macros per access, keep the dynamic power down.

8 Budgets
=========

8.1 Cell counts
---------------

The cell counts are given in the following table. Synthesis counts the cells of the netlist, and the placed count is every placed standard cell of the finished layout, with buffers, clock-tree and hold cells included and taps and fillers left out. The planned size per level is the measured one, and the estimate made before synthesis is kept beside it.

+---------+------------------------+--------------+-------------+----------+----------+------------------------------+
| Level   | Synthesis              | Placed cells | Planned     | Estimate | Ceiling  | Runs                         |
|         |                        |              | (measured)  |          |          |                              |
+=========+========================+==============+=============+==========+==========+==============================+
| Slice   | 45,585 cells (11,202   | 53,837       | 53,388      | 23,000   | 46,000   | Release 1.7, run R17; plan   |
|         | registers)             |              |             |          |          | from release 1.6             |
+---------+------------------------+--------------+-------------+----------+----------+------------------------------+
| Top     | 47,939 cells (17,422   | 66,963       | 66,727      | 17,000   | 34,000   | Release 1.7, run R17; plan   |
|         | registers)             |              |             |          |          | from release 1.5, run R9     |
+---------+------------------------+--------------+-------------+----------+----------+------------------------------+
| Design  |                        | 497,659      | 493,831     | 200,000  |          | 66,963 + 8 x 53,837          |
+---------+------------------------+--------------+-------------+----------+----------+------------------------------+
| Hash    | 7,135 cells (487       |              |             |          |          | make hash-count              |
| (top)   | registers), 6,683 XOR2 |              |             |          |          |                              |
|         | equivalents            |              |             |          |          |                              |
+---------+------------------------+--------------+-------------+----------+----------+------------------------------+

The synthesis figures are those of run R17's own synthesis of each level. The top's RTL is release 1.6's, and its synthesis gave 834 cells more than in run R14 because it maps against the new slice's timing views. The hash's XOR2 equivalents count a full adder's sum as a three-input XOR, against about 16,500 for a plain parallel CRC-64 and about 8,000 in the estimate. The slice is within its ceiling, by 427 cells in the sign-off's own count of 45,573. The top's synthesized cells are 41% over its ceiling of 34,000 (Kokshetau-DTC design review, SP-4).

The own instance count (make design-instances) holds the whole design to the planned 493,831 placed cells within 5% either way (469,139 to 518,523). The band covers the top's hold buffers and ECO cells, which move by some thousands between layouts of the same netlist. The plan is release 1.6's slice count (53,388, the working layout of commit 8027edb, which run R14 rebuilt byte for byte) and release 1.5's top count. Release 1.7 places 497,659 cells, 0.8% over the plan: its slice places 449 cells more than release 1.6's and its top 336 fewer. The 16 extra held-read slots, the late read queue and the places for begins not yet arrived add 8,603 placed cells to each slice (44,785 in release 1.5), beyond release 1.5's band, and the top gained 416 with its late read places. Release 1.5's count in run R9 was 425,007 with 44,785 cells per slice; its mends (the parked reads, the flush's wait for every write-back, the drains) added 677 placed cells to each slice against release 1.4, and the top gained 6,293, in logic and in the buffers of a spine placed at a density of 0.25. Release 1.4 places 402,778 cells, the plan, with 60,434 at the top: its trees of LVT buffers took 1,343 cells out of each slice and 3,050 out of the top (against release 1.3), most of them hold buffers (Kokshetau-DTC runs, clock tree record). Release 1.2 (run R3) placed 416,619 cells, the plan up to release 1.3. The plan was 425,109 up to release 1.1, whose run R2 placed 428,509 cells with 75,421 at the top; release 1.2 took 12,530 hold buffers out of the top (Kokshetau-DTC runs, top hold record). The whole design misses the estimate of about 200,000 by a factor of about 2.0, for three reasons.

- The miss-status file. It is the one sizing parameter, and 16 entries are the fewest that meet the targets (section 8.2). Each entry costs about 1,100 to 1,400 synthesized cells.
- Scan flops at full size. Every one of the 8,927 registers of a slice and the 15,626 of the top stays a full scan flop, and the kit's scan flops have only an inverted output, so most also carry an inverter. Placement, the clock tree and hold repair add about 20% to the slice's synthesized cells and 49% to the top's, where 938 of the 60,434 placed cells are hold buffers (release 1.4).
- The estimate itself. The 23,000 and 17,000 were set before any synthesis. The top's left out the hash (DR-10) and a buffer place per slice for every response credit (SP-4).

8.2 Miss-status entries
-----------------------

MSHR_ENTRIES was set by measurement on the frozen RTL, with it as the only change. At each count the top's whole testbench ran, every directed case and the sustained workload included, and the slice was synthesized. The results are given in the following table, with reads and writes accepted per 1,000 cycles of the workload and the worst unheld hit latency in cycles.

========  ===========  =======  =======  ===========  ========================
Entries   Slice cells  Reads    Writes   Hit latency  Failing tests
========  ===========  =======  =======  ===========  ========================
8         25,163       793      793      106          ordering, writeback
10        27,824       981      987      98           ordering, writeback
12        30,386       998      1000     87           ordering
14        32,647       999      1000     77           none
16        35,704       1000     1000     8            none
========  ===========  =======  =======  ===========  ========================

At 8 and 10 entries the DR-01 case of that time failed its fixed bound of 5,000 cycles, because its writes complete later with fewer entries, not because any wait stalls (section 4.10). Below 14 an ordering case cannot be set up because the entry file is full. At 14 the workload's write bursts fill a slice's entries, so hits wait for an entry (SP-7) and the worst takes 77 cycles. The slice cells here come from synthesis at two threads; the layout's netlist has 35,692. The workload figures of that table come from seed 1 alone.

With reads passing waiting writes and begins of other lines (sections 3.8 and 4.3), the count was measured again on the current RTL in the project's simulator, over the workload's seeds 1 to 40, with the top's whole testbench at each count. No synthesis was run for it. The following table gives the worst seed's figures, the number of seeds that miss a goal and the other failing tests.

========  =======  =======  ===========  ==============  ===================================
Entries   Reads    Writes   Hit latency  Seeds missing   Failing tests besides the workload
========  =======  =======  ===========  ==============  ===================================
8         1000     989      8            29              ordering (chain wake)
10        1000     991      8            8               ordering (chain wake)
12        1000     995      8            2               ordering (chain wake)
14        1000     999      8            1               none
16        1000     1000     8            0               none
20        1000     1000     8            0               none
========  =======  =======  ===========  ==============  ===================================

At every count the hits stay at 8 cycles and the reads at one per cycle. Below 16 the writes fall short, because each remap holds an entry for about 40 cycles and a begin leaves two free, so a burst of writes to one slice fills its entries and stops the writes of every slice through the reorder buffer. 16 is therefore the smallest count that meets every target on the set of seeds, and it is kept. The chain-wake case needs eleven entries for its begins (ten slow remaps and the first write of its line), so it cannot be set up below 13 entries.

8.3 Main budgets
----------------

The main budgets are collected in the following table.

+--------------------+------------------------------------+--------------------------+
| Budget             | Value                              | Basis                    |
+====================+====================================+==========================+
| Placed cells       | 493,831 planned, 494,403 placed,   | MSHR_ENTRIES 16          |
|                    | about 200,000 estimated            | (section 8.2)            |
+--------------------+------------------------------------+--------------------------+
| Slice utilization  | 56% finished, 53.1% placed; 63.5%  | Cells, taps and macros   |
|                    | and 61.6% in release 1.6, pending  | over the core (section   |
|                    |                                    | 5.1)                     |
+--------------------+------------------------------------+--------------------------+
| Read hit latency   | 8 or 9 cycles, 9 allowed           | Section 3.1              |
+--------------------+------------------------------------+--------------------------+
| Throughput         | 1 read and 1 write per cycle       | 3/8 LP and 2/8 FP        |
|                    |                                    | accesses per slice per   |
|                    |                                    | cycle                    |
+--------------------+------------------------------------+--------------------------+
| Spine wires        | 1,323 at the widest column         | No overflow on M4 and M6 |
|                    | boundary, no gcell edge over at    | in the spine, met on     |
|                    | 0.25 on grid G8 (section 5.3)      | grid G8                  |
+--------------------+------------------------------------+--------------------------+
| Port budgets       | ``tl_`` 500 ps, tl_wr_data 625 ps, | The specification's      |
|                    | ``sch_`` and ``walk_`` 560 ps,     |                          |
|                    | ``apb_`` 4 ns                      |                          |
+--------------------+------------------------------------+--------------------------+
| Slice boundary     | 40% of the period on each side     | Registered on both sides |
+--------------------+------------------------------------+--------------------------+
| Cycle-4 read path  | About 700 ps of 1,210 ps           | Section 6.2              |
+--------------------+------------------------------------+--------------------------+
| Arrival compare    | About 510 ps of 1,210 ps           | Section 6.2              |
+--------------------+------------------------------------+--------------------------+
| Static IR drop     | 0.5% in the slice (0.39% measured, | 2% per rail in all       |
|                    | run S7), 1.5% at the top (1.36%    |                          |
|                    | measured, run R7, section 5.4)     |                          |
+--------------------+------------------------------------+--------------------------+
| SLVT cells         | At most 35% at each level          | The specification's      |
+--------------------+------------------------------------+--------------------------+

9 Protocol models
=================

The MSHR and ordering rules are model-checked in two small models, one of the messages and one of the slice pipeline cycle by cycle. Their scope, sizes, what they leave out and their results are given in Kokshetau-DTC protocol models. Section 4.12 gives, for each of their nine counterexamples, the rule that the RTL implements, and each counterexample is a directed testbench case. The models keep order exactly, as the slice's kind queue does, but they check the models' own rules of section 4.12, not the rules as built, and they have not been changed since they were written.

10 RTL freeze
=============

The RTL was frozen at commit 968177d. Three later changes before release 1.5 made the slice's assertions wait for a reset that they have seen, linked the slices' scan chains at the top in the order of section 6.5, and let the testbench's extra runs set MSHR_ENTRIES by the define DTC_MSHR_ENTRIES. Release 1.5 changes the RTL of both levels to mend the faults RF-1 to RF-6 and SP-7 (Kokshetau-DTC design review): the slice's miss-status file, ingress and held reads, and the top's ingress, router, reorder buffer, egress, register file, walker, walk chain and reset synchronizers. The slice gains three input pins (rq_lookup_ahead). Changes of that size in both levels are not an ECO, so both levels are laid out again from the mended RTL by the same scripts, on the slice outline of section 5.1 as fixed at the freeze and the top's outline derived from it (section 5.2). No ECO script or RTL patch was made for the frozen database. The layout scripts gained these steps for the new netlists, each part of every run: the top's global route spreads the cells round an edge over its adjusted capacity and lets up to six edges take one reserve track (two up to release 1.5), the slice repairs hold on its routed wires, and the placed top is routed as the spine route check routes it and spread round any spine gcell over capacity, for up to six rounds. The top's grid gained the west strip's VDD straps of section 5.4, the slice's walk, write and reference-count pins have a span of their own, and the top's spine rows stop sixteen rows short of the slices and are placed at a density of 0.25 (section 5.2). Release 1.6 changes the RTL of both levels again, to mend parked reads that could hang a slice and held reads that slowed other hits (Kokshetau-DTC design review, SP-7): the slice's ingress, miss-status file, held reads (32 slots instead of 16), egress and LP pipe, and the top's ingress and egress. The slice gains two pins (rs_read_late and rq_read_late_credit). A change of that size is not an ECO on release 1.5's database either, so both levels were laid out again by the same scripts on the same outlines, and no ECO script or patch for release 1.5 stands in the tree. The top's reserve tracks and the slice's instance plan (section 8.1) changed for the new netlists. Release 1.7 changes the replay arbitration of the slice's miss-status file and drops the replay wait counter of its held reads (section 4.2), with no change of pins or of the top's RTL. An ECO needs release 1.6's database, which was not on the machine that made release 1.7, so both levels were laid out again by the same scripts on the same outlines, and no ECO script or patch stands in the tree. The new slice netlist left one gcell edge one track over capacity just above the seam keep-out of the back-to-back columns, and that keep-out grew from 6 by 12 um to 10 by 24 um. In the frozen outline the slice's utilization stands at 61.4% placed and 63.6% finished, above the specification's 56%, which stands in signoff/pending. Any further change to the RTL of release 1.7 is made as an ECO on its database, with any RTL or testbench change as a patch that make applies to a copy, and its own sign-off configuration with the same limits.
