========================
Kokshetau-DTC macro map
========================

The SRAM release withdraws fakeram_256x128, on which the line-pointer (LP) and fingerprint (FP) caches were first laid out: two arrays of 256 words by 128 bits for the four LP ways, and one for the two FP ways, each word holding two ways. Each slice now carries twelve fakeram7_128x64 macros (128 words of 64 bits, 16.72 x 21.6 um, signal pins on M4 along one 21.6 um edge). Every way is split two deep on bit 7 of its set index, so each macro holds one way of one half of the sets, and the slice keeps its 98,304 bits (24 old arrays and 96 macros over the eight slices).

1 Map
=====

The following table gives, for each old array, the macros that replace it, with their instance names as in the routed slice netlist. Macro u_lp_w<w>_h<h> holds way w of the LP sets whose bit 7 is h, and u_fp_w<w>_h<h> the same for the FP cache. The position is the lower-left corner in the slice, in um.

====================  ========================  ===  =========  ======  ==================  ======
Old array             Macro instance            Way  Set bit 7  Column  Position            Orient
====================  ========================  ===  =========  ======  ==================  ======
LP, ways 0 and 1      ``u_lp_w0_h0.u_macro``    0    0          A       (2.160, 73.440)     MY
LP, ways 0 and 1      ``u_lp_w0_h1.u_macro``    0    1          A       (2.160, 49.680)     MY
LP, ways 0 and 1      ``u_lp_w1_h0.u_macro``    1    0          A       (2.160, 25.920)     MY
LP, ways 0 and 1      ``u_lp_w1_h1.u_macro``    1    1          A       (2.160, 2.160)      MY
LP, ways 2 and 3      ``u_lp_w2_h0.u_macro``    2    0          B       (71.368, 73.440)    R0
LP, ways 2 and 3      ``u_lp_w2_h1.u_macro``    2    1          B       (71.368, 49.680)    R0
LP, ways 2 and 3      ``u_lp_w3_h0.u_macro``    3    0          B       (71.368, 25.920)    R0
LP, ways 2 and 3      ``u_lp_w3_h1.u_macro``    3    1          B       (71.368, 2.160)     R0
FP, ways 0 and 1      ``u_fp_w0_h0.u_macro``    0    0          C       (88.088, 73.440)    MY
FP, ways 0 and 1      ``u_fp_w0_h1.u_macro``    0    1          C       (88.088, 49.680)    MY
FP, ways 0 and 1      ``u_fp_w1_h0.u_macro``    1    0          C       (88.088, 25.920)    MY
FP, ways 0 and 1      ``u_fp_w1_h1.u_macro``    1    1          C       (88.088, 2.160)     MY
====================  ========================  ===  =========  ======  ==================  ======

Each macro is instantiated through the wrapper dtc_sram_128x64 (instance u_lp_w<w>_h<h> or u_fp_w<w>_h<h>, macro u_macro inside it). The columns stand on the south side of the slice, away from its pin edge. Columns A and C are mirrored with their pins facing east, column B faces west, and B and C stand back to back.

2 Set index and data bits
=========================

Set bit 7 selects the macro and the other seven set bits its word, as the following table gives. Each macro word holds one way's 64-bit word.

=====  ==========  =========  ============  ==============================================
Cache  Set         Set bit 7  Word address  Data bits of a macro word
=====  ==========  =========  ============  ==============================================
LP     addr[10:3]  addr[10]   addr[9:3]     63 reserved, 62 dirty, 61 valid, 60:29 pointer,
                                            28:0 tag (addr[39:11])
FP     fp[10:3]    fp[10]     fp[9:3]       63 reserved, 62 valid, 61:30 pointer, 29:0
                                            partial fingerprint (fp[40:11])
=====  ==========  =========  ============  ==============================================

A read enables the four LP macros (or the two FP macros) of its half, one for each way, and the read path selects each way's word from the two halves by the registered set bit 7 before the tag compare. A write enables the same macros and asserts the write enable of its own way only. The initialization sweep writes every word to 0, which leaves every way invalid.

3 Check
=======

make macro-map fails when a macro instance named in section 1 is missing from the routed slice netlist, or when the netlist holds a fakeram7_128x64 instance that section 1 does not name. The kit set-up deletes every view of fakeram_256x128 from its run-time copy, and make check-withdrawn fails on any instance or view of that shape. The macro's Liberty view is typical only, so sign-off derates it by 10% and timing figures that rest on it are estimates.
