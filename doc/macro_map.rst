========================
Kokshetau-DTC macro map
========================

1 Arrays and macros
===================

The new SRAM release withdraws fakeram_256x128, on which the caches were first laid out. Each slice now carries twelve fakeram7_128x64 macros (128 words of 64 bits, 16.72 x 21.6 um, signal pins on one 21.6 um edge on M4). Every cache way is split two deep on the set index, so each macro holds one way of one half of the sets. The following table maps the old arrays to the new macros of one slice.

+--------------------+----------------------------+------------------------------+------------------------+
| Array              | Old arrays                 | New macros                   | Instances              |
+====================+============================+==============================+========================+
| LP cache, ways 0   | 2 x 256x128, two ways each | 8 x 128x64, one way and one  | u_lp_w{0..3}_h{0,1}    |
| to 3               |                            | set half each                |                        |
+--------------------+----------------------------+------------------------------+------------------------+
| FP cache, ways 0   | 1 x 256x128, two ways      | 4 x 128x64, one way and one  | u_fp_w{0,1}_h{0,1}     |
| and 1              |                            | set half each                |                        |
+--------------------+----------------------------+------------------------------+------------------------+
| Per slice          | 3 macros, 98,304 bits      | 12 macros, 98,304 bits       |                        |
+--------------------+----------------------------+------------------------------+------------------------+
| Whole block        | 24 macros                  | 96 macros                    |                        |
+--------------------+----------------------------+------------------------------+------------------------+

Every macro is instantiated through the wrapper dtc_sram_128x64. The instance u_lp_w<w>_h<h> holds way w of the LP sets whose set bit 7 is h, and u_fp_w<w>_h<h> the same for the FP cache.

2 Address bits
==============

The set bit 7 selects the half and the other seven set bits select the word, as the following table gives.

+----------+----------------+--------------------+------------------+
| Cache    | Set            | Half (macro)       | Word (addr_in)   |
+==========+================+====================+==================+
| LP       | addr[10:3]     | addr[10]           | addr[9:3]        |
+----------+----------------+--------------------+------------------+
| FP       | fp[10:3]       | fp[10]             | fp[9:3]          |
+----------+----------------+--------------------+------------------+

3 Word layouts
==============

An LP word holds the tag, the pointer and three state bits, and an FP word the partial fingerprint, the pointer and two state bits. The following table gives the bit positions. The initialization sweep writes every word to 0, which leaves every way invalid.

+----------+------------+--------------+------------------------------------------+
| Cache    | Bits       | Field        | Content                                  |
+==========+============+==============+==========================================+
| LP       | 63         | reserved     | written 0                                |
+----------+------------+--------------+------------------------------------------+
| LP       | 62         | dirty        | the pointer differs from the table's     |
+----------+------------+--------------+------------------------------------------+
| LP       | 61         | valid        | the way holds a line                     |
+----------+------------+--------------+------------------------------------------+
| LP       | 60:29      | ptr          | pointer of the line                      |
+----------+------------+--------------+------------------------------------------+
| LP       | 28:0       | tag          | addr[39:11]                              |
+----------+------------+--------------+------------------------------------------+
| FP       | 63         | reserved     | written 0                                |
+----------+------------+--------------+------------------------------------------+
| FP       | 62         | valid        | the way holds a fingerprint              |
+----------+------------+--------------+------------------------------------------+
| FP       | 61:30      | ptr          | candidate pointer                        |
+----------+------------+--------------+------------------------------------------+
| FP       | 29:0       | pfp          | fp[40:11]                                |
+----------+------------+--------------+------------------------------------------+

4 Access and latency
====================

A read, or the LP read of a remap start, install or flush, enables the four LP macros of its half in one cycle, one for each way, and leaves the other half disabled. The read lane and the auxiliary lane can use the two halves in the same cycle. The read path selects each way's word from the two halves by the registered set bit 7 and then compares the four tags and selects the way, as the old two-way macros did. The half select is one 2:1 multiplexer per way and fits in the cycle-4 read path (Kokshetau-DTC specification, section 6.2), so no cycle is added and the read hit still takes 8 cycles. An FP lookup or an FP insert's read enables the two FP macros of its half. An install, apply or flush write enables the four LP macros of its half and asserts the write enable of its own way only, and an FP insert's write does the same on the two FP macros of its half. The initialization sweep and the FP_INVALIDATE clear write one word of every macro concerned in each cycle.

5 Placement
===========

The macros of a slice stand in three columns of four on the side away from the pin edge, as the following table gives. Their orientations are given in Kokshetau-DTC specification, section 5.1.

+------------+--------------------------------------+--------------------------------+
| Column     | Instances                            | Pins face                      |
+============+======================================+================================+
| A          | u_lp_w0_h0, u_lp_w0_h1, u_lp_w1_h0,  | east, to the LP read path      |
|            | u_lp_w1_h1                           |                                |
+------------+--------------------------------------+--------------------------------+
| B          | u_lp_w2_h0, u_lp_w2_h1, u_lp_w3_h0,  | west, to the LP read path      |
|            | u_lp_w3_h1                           |                                |
+------------+--------------------------------------+--------------------------------+
| C          | u_fp_w0_h0, u_fp_w0_h1, u_fp_w1_h0,  | east, to the FP compare logic  |
|            | u_fp_w1_h1                           |                                |
+------------+--------------------------------------+--------------------------------+

5.1 Supplies
------------

Each macro has its VDD and VSS pins as M4 straps across its full width. The slice's M5 straps cross the macros and connect to those straps, and they keep 0.3 um clear of each macro's pin edge, where the M4 signal pins leave the macro and no via fits under a strap. The slice's own supply pins, also named VDD and VSS, are its M6 straps (Kokshetau-DTC specification, section 5.4).

6 Withdrawn shape
=================

The kit set-up copies the platform to a run-time folder under build/ and deletes every view of fakeram_256x128 there. A check script fails on any instance or view of that shape in a netlist or database that the flow writes. The kit ships only an empty model of fakeram7_128x64, so the project carries its own behavioural model. The macro's Liberty view is typical only, so sign-off derates it by 10%, and figures that rest on it are estimates.
