================================
Kokshetau-DTC integration notes
================================

Kokshetau-DTC is handed over as the hard block dtc_top, with its eight dtc_slice partitions (u_slice_0 to u_slice_7) placed and routed inside it. The block runs its core at 800 MHz on clk and its APB registers at 100 MHz on pclk, on ASAP7 with M1 to M9. The chip places the block, feeds its M9 power mesh from bumps and meets the port budgets below. The slice's own views are handed over as well, because the top's netlist and parasitics refer to them. Figures name the run that made them. Run R5 is the whole make signoff of release 1.4 (commit cb13a43) from a clean checkout, whose slice repeats run K2 and whose top repeats run K7 byte for byte. Release 1.4 keeps the ports, pins and outlines of release 1.3 and rebuilds both levels with clock trees of LVT buffers, so its slice views and top layout are new. Run R4 is the whole make signoff of release 1.3 (commit 6042953) from a clean checkout, whose top layout repeats run P1 and whose slice repeats run S7 byte for byte, run R3 that of release 1.2 (commit 0027db4, top layout M4) and run R2 that of release 1.1 (commit 0271755, top layout T8) (Kokshetau-DTC runs). Release 1.3 keeps the ports, pins, views and outline of release 1.2, and its slice views are byte-equal. Its top differs only in the hold buffers of the routed ECO. Section 11 says where the sign-off of the current release stands.

1 Outlines and pins
===================

1.1 Top
-------

The die is 682.020 x 341.010 um (232,576 um2, 2:1, runs R2 to R4). Four slices stand in a south row placed R0 and four in a north row placed MX, at x = 26.352, 186.192, 346.032 and 505.872 um, with the south row at y = 0 and the north row at y = 194.940 um. Their pin edges face the spine between the rows (y = 146.07 to 194.94 um). The channels between slices are 9.882 um wide. The following table gives the pin groups of the top.

=========  ============================  ===========================  ==============
Edge       Ports                         Span                         Pin layers
=========  ============================  ===========================  ==============
West       tl_*                          whole edge                   M4
East       sch_*, walk_*                 whole edge                   M4
North      apb_*, pclk, presetn          middle channel (u_slice_5    M5, M7
                                         to u_slice_6)
South      clk, rst_n, scan_*            middle channel (u_slice_1    M5, M7
                                         to u_slice_2)
=========  ============================  ===========================  ==============

The top routes signals on M1 to M7 and keeps M8 and M9 for power, so no chip signal may cross the block. The abstract (dtc_top.lef) blocks every layer in use over the die, except the M9 supply straps and a margin around each (section 4).

1.2 Slice
---------

The slice is 149.958 x 146.070 um (21,904 um2, frozen at the RTL freeze, run S7), with a core utilization of 56.0%. Its 711 signal pins stand on M5 along the north edge (the pin edge), in four groups from west to east: the LP channels (0 to 36% of the edge), the miss-status channels with clk, rst_n and the scan ports (36 to 56%), the walk, write and reference-count channels, which run to the top's east block (56 to 78%), and the FP channels (78 to 100%). The slice routes signals on M2 to M6 and leaves M7 to the top.

2 Clocks and resets
===================

The chip must provide the clocks and resets in the following table.

+--------------------+--------------------------------------------------------------+
| Port               | Requirement                                                  |
+====================+==============================================================+
| clk                | 800 MHz (1.25 ns), a quarter of the DDR5-6400 channel clock, |
|                    | delivered already divided at the block's boundary. 40 ps of  |
|                    | setup and 8 ps of hold uncertainty are allowed for.          |
+--------------------+--------------------------------------------------------------+
| pclk               | 100 MHz (10 ns), with no phase relation to clk.              |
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

Each reset is released through a two-flop synchronizer (dtc_reset_sync) in its own domain. rst_n has three, one for each block of the top (u_reset_west, u_reset_spine and u_reset_east), so that no release net spans the die, and the slices take the spine's reset and register it once more. presetn has one (u_reset_apb). The synchronizers have no bypass. In every mode, scan_mode included, each synchronizer asserts its reset with the port and releases it two edges of its clock after the port rises. Both raw resets are timed to their synchronizers within one clk period, without a hold check.

The block's clock tree starts at the clk port, so the chip's tree ends there. The following table gives the clock arrival inside the block in release 1.4 (run R5, make hold-census on the extracted layout, derates included), against release 1.3 (run R4). The port budgets of section 3 count from the mean arrival at the top's registers, and the registers that take the ``tl_`` and ``walk_`` inputs straight to D are clocked 28.5 to 50.8 ps before that mean (placement estimate), within the port skew of 62.5 ps that the specification allows (58.7 ps in R5's sign-off).

==============================================  ====================  ====================
Sinks (late, min to max, mean)                  R5, SS (ps)           R4, SS (ps)
==============================================  ====================  ====================
Top registers on clk                            480 to 571, 543.2     791 to 871, 836.7
Slice clock pins                                300 to 313            412 to 447
Slice flops, from the slice's clk pin           213 to 253            365 to 396
(no derates)
Top registers on clk at FF                      285 to 356, 324.4     419 to 468, 450.9
==============================================  ====================  ====================

The two clocks meet only in the APB bridge. Its request and acknowledge cross through the two-flop synchronizers u_apb.u_request_sync and u_apb.u_acknowledge_sync, and INIT_DONE through u_apb.u_core_ready_sync. The bridge holds address and data stable across the handshake, so those paths are bounded to one clk period and are not timed as synchronous.

3 Port budgets
==============

Every port of the top is registered. An external delay counts from the block's mean clock arrival, which the constraints take at the register whose clock arrival is nearest that mean, and the rest of the period is used inside. Minimum delays are 0 for every port. The following table gives the budgets by interface, at the slow corner.

=============================================  =====  ==============  ==================
Ports                                          Clock  External delay  Left inside
=============================================  =====  ==============  ==================
tl_rd_*, tl_wr_* requests (inputs)             clk    500 ps          710 ps
tl_rd_ready, tl_wr_ready                       clk    500 ps          710 ps
tl_wr_data                                     clk    625 ps          585 ps
sch_*, walk_* inputs and outputs               clk    560 ps          650 ps
scan_en, scan_mode, scan_in[3:0], scan_out     clk    500 ps          710 ps
[3:0]
apb_* inputs and outputs, scan_in[4],          pclk   4 ns            5.96 ns
scan_out[4]
rst_n, presetn                                 clk    1.25 ns bound   no hold check
=============================================  =====  ==============  ==================

Inside the top, the slice boundary is registered on both sides, and each side may use 40% of the period (500 ps) between its register and the slice pin. The slice's constraints give its rq_* inputs, rst_n, scan_en and scan_in, and its rs_* and scan_out outputs, 500 ps each.

4 Power
=======

The block has one supply pair, VDD and VSS, at a nominal 0.7 V. The following table gives where each level connects and its share of the 2% static IR drop that the specification allows for each rail. The two levels' drops add.

======  ============================================  =========  ================================
Level   Connection points                             IR share   Measured
======  ============================================  =========  ================================
Top     M9 straps of the M8 and M9 mesh, fed by       1.5%       1.34% VDD, 1.31% VSS,
        bumps 40 um apart for each rail (at most      (10.5 mV)  estimate (R2 to R4)
        50 um), the ground's rows half a pitch
        from the supply's
Slice   M6 straps, the slice's VDD and VSS pins,      0.5%       0.39% (2.7 mV), estimate (run S7)
        joined to the top's M7 straps at a 0.078 um   (3.5 mV)
        cut pitch
======  ============================================  =========  ================================

The top's bump feed points are written by make toplevel-sources into signoff/dtc_top_sources.toml, which the top's sign-off configuration includes. The slice figure rests on the typical-only view of fakeram7_128x64 and is an estimate.

The abstract gives every M9 strap as a port of its supply pin, and the bumps land on these ports. The following table gives the straps of runs R2 to R4.

======  =======  ==========  =========  ====================  ==================
Pin     Straps   Width       Pitch      First strap (x)       Span (y)
======  =======  ==========  =========  ====================  ==================
VDD     135      1.2 um      5 um       7.5 um (centre)       6.9 to 338.1 um
VSS     136      1.2 um      5 um       5.0 um (centre)       4.4 to 340.6 um
======  =======  ==========  =========  ====================  ==================

The M9 obstruction is cut back from each strap by 1.0 um, the spacing that the kit's rules ask of a strap of that width and length. A landing within the strap therefore keeps its spacing to the obstruction, and no wire of another net fits beside the strap. The pins' shapes on M1, M2, M6 and M8 are the ends of rails and straps at the die edge and do not take bumps.

The slice's abstract gives its 27 M6 straps of each rail as the ports of VDD and VSS, 0.288 um wide and 145.638 um long, and the top lands V6 cuts from its M7 straps on them. The M6 obstruction is cut back from each strap by 0.072 um, the M6 spacing that the kit's rules ask of a shape that wide. The straps of a VSS and VDD pair are 0.096 um apart, so each pair stands in one opening of 145.782 x 0.816 um. Every other M6 shape of the slice stays under the obstruction, and M7 is not blocked, so a chip that places the slice alone can land on every pin from M7 (run L2; releases 1.2 and 1.3, runs R3 and R4).

5 Scan
======

Scan shifts at 100 MHz on both clocks, with scan_en and scan_mode high. Chains 0 to 3 are on clk. Top chain k runs from scan_in[k] through chain k of every slice, in the slice order u_slice_1, u_slice_0, u_slice_4, u_slice_5, u_slice_6, u_slice_7, u_slice_3, u_slice_2 that the top's RTL sets, and then through a share of the top's own clk flops to scan_out[k]. Chain 4 holds the pclk flops. The following table gives the lengths of runs R2 to R4 (make top-scan-sim shifted a pattern through every chain).

=====  =====  ======================  ==================  ===================
Chain  Clock  Top flops               Slice flops         Length
=====  =====  ======================  ==================  ===================
0      clk    3,883                   8 x 2,231           21,731
1      clk    3,884                   8 x 2,232           21,740
2      clk    3,883                   8 x 2,232           21,739
3      clk    3,882                   8 x 2,232           21,738
4      pclk   86                      none                86
=====  =====  ======================  ==================  ===================

The chains' first and last flops are listed in reports/top_scan_chains.txt of the top's build. Each slice has four chains on clk of 2,231, 2,232, 2,232 and 2,232 flops (run S7). The flops of the reset synchronizers are not on any chain.

6 Macros and views
==================

Each slice holds twelve fakeram7_128x64 macros (96 in the block), named and placed as Kokshetau-DTC macro map gives. The kit has a typical-only Liberty view of the macro, which is read at every corner with a cell derate of 0.90 early and 1.10 late. Every timing view and every timing or power figure that rests on the macro is therefore an estimate, and each Liberty view says so in its header.

The following table gives the hand-off views. Each level's folder holds a MANIFEST.txt that lists every view with its size, its sha256 and the commit it was built from. The sizes below are those of commit d905f0b, on the layouts of runs S7 and T6.

=====================  ==================================================  ============  ============
View                   Content                                             dtc_slice     dtc_top
=====================  ==================================================  ============  ============
NAME.gds               Layout, macros as empty cells placed by name        90.6 MB       294.8 MB
NAME.lef               Abstract, every layer in use blocked but for the    121 kB        469 kB
                       supply straps (M6 at the slice, M9 at the top)
NAME.v                 Netlist without supplies, taps and fillers          5.8 MB        8.9 MB
NAME_pg.v              Netlist with supplies, every cell                   24.4 MB       106.6 MB
NAME_ss.lib            Liberty at SS                                       1.89 MB       4.09 MB
NAME_tt.lib            Liberty at TT                                       1.93 MB       4.06 MB
NAME_ff.lib            Liberty at FF                                       1.94 MB       4.05 MB
NAME_ss.spef, _tt,     Extracted wires, one file for each corner           79.7 MB each  142.4 MB each
_ff
NAME_func.sdc          Functional constraints, resolved on the layout      313 kB        686 kB
NAME_shift.sdc         Scan shift constraints, resolved on the layout      314 kB        688 kB
NAME_model.sdc         Constraints the Liberty views were written from     257 kB        512 kB
=====================  ==================================================  ============  ============

The top's abstract of run L1 is 494 kB, since it gives the M9 straps as pins, and the slice's of run L2 is 123 kB, since its M6 obstruction is cut back from the pins (section 4).

Each Liberty view is written in a session of its own, from the netlist, its SPEF and the functional constraints without the input driver and with scan_en free, so that the scan paths keep their arcs. The top's views time the slices by the slice's own view of the same corner, and the top reads the slice's hand-off files themselves. The kit's extraction rules hold one model, so the three SPEF files of a level carry the same wires. Against flat timing of the slice's netlist with its SPEF, at SS and FF, the slice's views agree within 0.7 ps on hold and clock-to-output and are 1.1 ps optimistic for setup at two inputs (run V2, section 11).

7 Rebuilding the views
======================

make rebuilds every view under build/ from a clean checkout, as the following table gives. Each step is redone only when the content of its inputs changes.

==========================  ========================================================
Target                      Result
==========================  ========================================================
make slice-handoff          The slice from RTL to GDS, then its views in
                            build/dtc_slice/handoff
make toplevel-handoff       The slice's views, the top from synthesis to GDS, then
                            its views in build/dtc_top/handoff
make slice-view-compare     The slice's Liberty views against flat timing, pin by
                            pin, at SS and FF
make toplevel-flat-timing   Flat timing of the top through the slices' netlists and
                            wires
make macro-map              The macro map against the routed slice netlist
make signoff                Both levels, their whole sign-off and the own checks
==========================  ========================================================

8 Walk responder
================

The walk responder serves the DRAM reads and writes of the pointer table. Its duties, given in Kokshetau-DTC interface specification, section 5.3, are the following.

- Answer every walk read once with the whole 64-byte line, in any order, with the read's id.
- Apply every walk write, a posted write of the 32-bit word walk_req_word of the line, with no response.
- Return, for a walk read, every walk write to the same DRAM line that was accepted on walk_req before it. A DRAM scheduler that serves reads ahead of queued writes must check them against the queued writes.
- Apply the walk writes to one DRAM line in the order in which they were accepted on walk_req. A scheduler may delay a write, but never past a later write to the same line.
- Share the core reset, so that no response to a request made before rst_n falls arrives after it.

walk_req_addr is a DRAM line address, so the byte address is walk_req_addr x 64. The block takes walk responses from the first write of 1 to CTRL.ENABLE after a core reset until the next core reset, whether ENABLE is cleared in between or not.

9 Data path
===========

The data path holds the write lines, writes them to storage and confirms duplicate candidates. Its duties are the following.

- Write the data of a translated write with dup low to line sch_wr_ptr.
- For a translated write with dup high, compare the write data with line sch_wr_ptr and return one result on sch_cmp. The results come in the order of the dup handshakes on sch_wr, each after the handshake that it answers.
- Return each result without waiting for a later sch_wr handshake. The block holds at most 16 results owed. While 16 are owed, a further dup write and every translated write behind it wait until a result is taken.
- After a result of 0, expect a second translated write with the same tag, a fresh pointer and dup low, and write the data there. The write data must be kept until then.
- Set tl_wr_unique for a write that must not take an existing line. Its line is inserted, so later writes of the same bytes may share it.
- Share the core reset and drop the compare results that it owes. A result owed from before a reset, returned after the next dup write, would otherwise be taken as that write's answer.

The block sends a candidate only for a line whose filling write has been taken on sch_wr, so each compare is made with the bytes of the line's current use, also for a line given back after FP_INVALIDATE (section 10).

sch_cmp_ready is high only while a result is owed, from the first write of 1 to CTRL.ENABLE after a core reset until the next core reset. Each dup write holds its MSHR entry and a pointer reservation until its result arrives, so slow results reduce the write rate.

The reference-count keeper applies every sch_rc update. Updates of different lines are not ordered, so a count may reach 0 and then rise again. A line with a count of 0 must therefore be returned to use only through software, which gives it back in a new region after FP_INVALIDATE.

10 Software
===========

After a core reset, software starts the block with the following sequence.

1. Poll STATUS until an access completes without pslverr and INIT_DONE reads 1. ALLOC_LOW also reads 1 until a region is loaded.
2. Write TABLE_BASE.
3. Write ALLOC_BASE and then ALLOC_LIMIT, which loads the region.
4. Write CTRL with ENABLE set.

Every host line that can be written must be covered by a level-2 line (a non-zero level-1 word), or its write-back is dropped and STATUS.TABLE_ERR is set. A new region can be given while traffic runs, again by writing ALLOC_BASE and then ALLOC_LIMIT. A region should hold at least 256 pointers, because a region smaller than the writes waiting for pointers leaves them waiting for the next one. Before a region that holds freed lines, software writes CMD.FP_INVALIDATE and waits until STATUS.FP_INV_BUSY reads 0. FP_INV_BUSY does not wait for writes that wait for a pointer, so the command can be written while the region is exhausted, and those writes finish once the next region is given. The same holds when CMD.FP_INVALIDATE is written together with CMD.LP_FLUSH or while LP_FLUSH is busy. FP_INV_BUSY then falls before the clear has run, the clear follows the flush, and no FP candidate is used until it has run.

To leave the table complete, software stops the host's requests at their source or clears ENABLE, lets the data path take the last outputs, writes CMD.LP_FLUSH and waits until STATUS.LP_FLUSH_BUSY reads 0. LP_FLUSH_BUSY falls only after the walk write of every line that was dirty at the command has been taken on walk_req, also for a line that one of the last reads evicted, so a core reset after that loses none of them. A write that waits for a pointer, or whose failed compare waits for one, holds the flush until the next region is given when its line is dirty in the cache, so software gives that region before it waits for LP_FLUSH_BUSY. Walk responses and compare results are still taken while ENABLE is clear, so the flush completes either way. A different table needs a core reset.

11 Open items
=============

The sign-off of the current release, its figures and its open items are given once, in the project README (Kokshetau-DTC), sections Targets and measured results and Open items, each figure with the commit and run that made it. The figures in sections 1 to 10 name their own runs, and several of those runs are of earlier releases.
