================================
Kokshetau-DTC integration notes
================================

1 Hand-off views
================

Kokshetau-DTC is handed over as the dtc_top level with its eight dtc_slice partitions hardened inside it. The slice views are handed over as well, because the top's netlist and parasitics refer to them. make builds the views under build/ from a clean checkout, as the following table gives.

+----------------+----------------------------------------------+----------------------+
| Target         | Views                                        | Location under       |
|                |                                              | build/               |
+================+==============================================+======================+
| slice-views    | Abstract (LEF) and one Liberty view per      | dtc_slice/views/     |
|                | corner (SS, FF and TT) of the placed slice,  |                      |
|                | which the top's synthesis and layout read    |                      |
+----------------+----------------------------------------------+----------------------+
| slice-handoff  | GDS, abstract (LEF), one Liberty view per    | dtc_slice/handoff/   |
|                | corner (SS, FF and TT), netlist without taps |                      |
|                | and fillers, SPEF and SDC of the routed      |                      |
|                | slice                                        |                      |
+----------------+----------------------------------------------+----------------------+

Each corner's Liberty view is written in its own session, so that each gets its own corner's clock-to-output. make toplevel-handoff builds the top's views in the same way (netlist, abstract, GDS, SDC per mode and SPEF per corner). No top has yet been routed on the frozen slice outline, so no top view of it is handed over yet. The macro Liberty view is typical only, so timing views and figures that rest on it are estimates. The state of sign-off and the measured figures are given in the README.

2 Clocks and resets
===================

The chip must provide the clocks and resets in the following table.

+--------------------+--------------------------------------------------------------+
| Port               | Requirement                                                  |
+====================+==============================================================+
| clk                | 800 MHz, a quarter of the DDR5-6400 channel clock, delivered |
|                    | already divided at the block's boundary.                     |
+--------------------+--------------------------------------------------------------+
| pclk               | 100 MHz, with no phase relation to clk.                      |
+--------------------+--------------------------------------------------------------+
| rst_n              | Active low, asserted asynchronously and held for at least 16 |
|                    | clk cycles with clk running. It must also reset the walk     |
|                    | responder.                                                   |
+--------------------+--------------------------------------------------------------+
| presetn            | Active low, held for at least 4 pclk cycles with pclk        |
|                    | running. It may be asserted alone. An access that starts     |
|                    | within about four pclk cycles after it rises waits with      |
|                    | pready low.                                                  |
+--------------------+--------------------------------------------------------------+
| scan_en, scan_mode | Tied low in functional use. Both are high for scan shift,    |
|                    | with clk and pclk at 100 MHz.                                |
+--------------------+--------------------------------------------------------------+

The five scan chains run from scan_in to scan_out. Chains 0 to 3 are on clk and chain 4 is on pclk.

3 Walk responder
================

The walk responder serves the DRAM reads and writes of the pointer table. Its duties, given in Kokshetau-DTC interface specification, section 5.3, are the following.

- Answer every walk read once with the whole 64-byte line, in any order, with the read's id.
- Apply every walk write, a posted write of the 32-bit word walk_req_word of the line, with no response.
- Return, for a walk read, every walk write to the same DRAM line that was accepted on walk_req before it. A DRAM scheduler that serves reads ahead of queued writes must check them against the queued writes.
- Apply the walk writes to one DRAM line in the order in which they were accepted on walk_req. A scheduler may delay a write, but never past a later write to the same line.
- Share the core reset, so that no response to a request made before rst_n falls arrives after it.

walk_req_addr is a DRAM line address, so the byte address is walk_req_addr x 64. The block takes walk responses only while CTRL.ENABLE is 1.

4 Data path
===========

The data path holds the write lines, writes them to storage and confirms duplicate candidates. Its duties are the following.

- Write the data of a translated write with dup low to line sch_wr_ptr.
- For a translated write with dup high, compare the write data with line sch_wr_ptr and return one result on sch_cmp. The results come in the order of the dup handshakes on sch_wr, each after the handshake that it answers.
- Return each result without waiting for a later sch_wr handshake. The block holds at most 16 results owed. While 16 are owed, a further dup write and every translated write behind it wait until a result is taken.
- After a result of 0, expect a second translated write with the same tag, a fresh pointer and dup low, and write the data there. The write data must be kept until then.
- Set tl_wr_unique for a write that must never share its line.

sch_cmp_ready is high only while a result is owed and CTRL.ENABLE is 1. Each dup write holds its MSHR entry and a pointer reservation until its result arrives, so slow results reduce the write rate.

The reference-count keeper applies every sch_rc update. Updates of different lines are not ordered, so a count may reach 0 and then rise again. A line with a count of 0 must therefore be returned to use only through software, which gives it back in a new region after FP_INVALIDATE.

5 Software
==========

After a core reset, software starts the block with the following sequence.

1. Poll STATUS until an access completes without pslverr and INIT_DONE reads 1. ALLOC_LOW also reads 1 until a region is loaded.
2. Write TABLE_BASE.
3. Write ALLOC_BASE and then ALLOC_LIMIT, which loads the region.
4. Write CTRL with ENABLE set.

Every host line that can be written must be covered by a level-2 line (a non-zero level-1 word), or its write-back is dropped and STATUS.TABLE_ERR is set. A new region can be given while traffic runs, again by writing ALLOC_BASE and then ALLOC_LIMIT. A region should hold at least 256 pointers, because a region smaller than the writes waiting for pointers leaves them waiting for the next one. Before a region that holds freed lines, software writes CMD.FP_INVALIDATE and waits until STATUS.FP_INV_BUSY reads 0.

To leave the table complete, software stops the host's requests at their source, lets the data path take the last outputs, writes CMD.LP_FLUSH and waits until STATUS.LP_FLUSH_BUSY reads 0, with ENABLE still set. Clearing ENABLE also stops the walk responses and compare results, so a flush started with ENABLE clear does not complete while a dirty line is cached (Kokshetau-DTC design review, SP-5). ENABLE is cleared after the flush. A different table needs a core reset.

6 Power grid
============

Each slice has its supply pins VDD and VSS on its M6 straps. The top carries an M8 and M9 mesh with via stacks down to those pins, and M1, M2, M5 and M6 over its own area. The chip feeds the top mesh from bumps at most 50 um apart for each rail, and the top's grid places them 40 um apart on the M9 straps. The top's IR drop share of 1.5% assumes bumps at 50 um or closer (Kokshetau-DTC specification, section 5.4). The block uses every routing layer, M8 and M9 for power only, so no chip signal may cross it.

7 Known limitations
===================

The open case of Kokshetau-DTC design review that concerns integration is the following.

- SP-5. ENABLE must stay set while LP_FLUSH runs and while work in flight needs walk responses or compare results (section 5).
