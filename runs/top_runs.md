# Top layout runs

Runs of the top's own stages (flow/top.mk, THREADS=4). Setup is the func
mode's worst slack at SS and hold the worst at either corner, each at the
stage's own report (placement estimates to the tree, global-route estimates
at global route, extracted wires from detailed route on). Overflow counts
gcell edges over the adjusted capacity at the layout's own global route
(M2 0.10, M3 to M7 0.05), DRC the router's markers. Area is the flow's
design area with the eight slices, and the utilization over the die.

| Run | Sources | Stage | WNS ps | TNS ps | Hold ps | Overflow | DRC | Area | Time |
|-----|---------|-------|--------|--------|---------|----------|-----|------|------|
| T1 | RTL a81829a, slice hand-off of 13:12, its Liberty views | place | +30.5 | 0 | +9.0 | | | 180,746 um2, 79% | 30 s to here |
| | | cts | -36.7 | -965.9 | +2.9 | | | 181,753 um2, 80% | 29 s |
| | | grt | -36.2 | -953.6 | +10.3 | 0 | | | 23 s |
| | | drt | | | | | 575 (246 after mending) | | 69 s |
| T2 | T1, M5 straps from 2 um | place | +13.5 | 0 | +8.1 | | | 180,736 um2, 79% | |
| | | cts | -26.1 | -540.6 | +2.0 | | | 181,494 um2, 80% | |
| | | grt | -20.8 | -520.8 | +6.6 | 0 | | 182,736 um2, 80% | |
| | | drt / finish | -0.2 | -0.2 | +7.0 | | 0 | 182,736 um2, 80% | 26 s drt |
| | | sign-off slack, electrical | +4.4 | | +7.1 | | | | 21 min |
| | | flat timing | -202.1 | | -17.4 (FF) | | | | 52 s |
| T3 | main of 15:09 (walker register), slice hand-off of 15:01, own slice views | place | +75.4 | 0 | +9.5 | | | | |
| | | cts | +0.8 | 0 | +10.0 | | | | |
| | | grt | -30.7 | -71.9 | +9.2 | 0 | | | |
| T3b | T3, output stages fenced to the east block | cts | -70.2 | -5,852.0 | +1.7 | | | | |
| | | grt | -22.2 | -380.3 | +7.7 | 0 | | | rejected |
| T4 | T3, hold before setup on global routes | grt | +26.4 | 0 | +4.3 | 0 | | | |
| | | drt / finish | +46.7 | 0 | +3.1 | | 0 | | |
| | | sign-off slack, electrical | +45.8 | | +0.7 | | | | 22 min |
| T5 | main of 15:49, slice hand-off of 15:45 (frozen outline), copied | place | +51.4 | 0 | +9.4 | | | | |
| | | cts | -49.6 | -911.1 | -2.3 | | | | |
| | | grt | -39.2 | -97.9 | -1.0 | 0 | | | |
| | | drt | -22.2 | -22.2 | +7.9 | | 0 | | |
| | | eco, margin 5 | +5.2 | 0 | +7.9 | | 0 | | 33 s |
| | | sign-off slack | -0.3 | | +6.9 | | | | 23 min |
| | | eco, margin 15 / flat | +15.2 / +25.3 | 0 | +7.3 / +6.0 | | 0 | | |
| T6 | T5, cut-off scan buffers removed, hold ECO may break setup | place | +63.1 | 0 | +9.4 | | | 185,154 um2, 80% | |
| | | cts | -3.0 | -3.0 | -23.1 | | | 186,123 um2, 80% | |
| | | grt | -5.0 | -17.4 | -7.6 | 0 | | 187,046 um2, 80% | |
| | | drt | +21.4 | 0 | -6.3 | | 0 | 187,046 um2, 80% | 13 s route |
| | | eco / finish | +12.2 | 0 | +4.9 | | 0 | 187,121 um2, 80% | |
| | | sign-off slack, electrical | +6.6 | | +6.3 (FF) | | | | 24 min |
| | | flat timing, func | +29.4 | | +0.2 (SS), +2.5 (FF) | | | | 51 s |

## T1: router markers at the east edge

The M5 strap pattern started at 1.5 um, so its last strap lay on the east
edge (675.42 um), and its via stacks from the rails crossed the
walk-response pins on M4. All 575 markers were there (Lef58EolKeepOut 278,
metal spacing 122, shorts 88, cut spacing 87, nets walk_rsp_data[*] against
VSS). Fix: each strap layer starts at the first offset that keeps every
strap 2 um from the pin edges. T2 routed with no marker.

The tree balanced the slices against the registers at a latency of 650 to
685 ps, and the top needed 18,442 hold buffers, 10,500 of them from the hold
repair on global routes, which pads with a margin of its own.

## T2: flat timing 202 ps short

Sign-off's slack passed by 4.4 ps, flat timing missed setup by 202.1 ps
(u_slice_6 rs_read_rseq[4] to u_egress.g_read[6].g_place[3].u_gate.u_icg/ENA)
and hold by 17.4 ps at FF. The slice's view gave 404.9 ps from its clock pin
to that output, the slice's netlist with its SPEF 712.5 ps:

    abstract:  u_slice_6/clk 310.8  ->  u_slice_6/rs_read_rseq[4] 715.7
    flat:      u_slice_6/clk 312.1  ->  u_slice_6/output5035/Y     1024.6

The hand-off views equal a model written from the slice with no wires
(write_timing_model after extract_parasitics without -for_timing): rebuilt
that way, the arc's first value is 345.38 ps, the hand-off's exactly; with
the SPEF read it is 637.16 ps, and the slice's tree 369 ps for 278. Fix, on
the top's side: the top writes its own slice views from the hand-off
netlist and SPEF (flow/top_slice_views.tcl). The slice's flow/views.tcl is
left as it is and still writes the wireless views.

## T3: an output 435 um from its pin, and T3b rejected

sch_rd_tag[4] missed its 560 ps output budget by 30.7 ps on global routes:
its register u_egress.u_read_port.out_data[5] stood at x = 240 um, by its
fan-in, with eight BUFx2 and BUFx3 to the east edge. Fencing the four output
stages into the east block (T3b) moved the miss to their inputs and made
TNS five times worse, so it was taken back.

## T4: hold before setup on global routes

Setup first and hold second put hold buffers on late paths (10,500 buffers,
-30.7 ps after the second route); hold first gave +26.4 ps with 5,716
buffers. The same order at the tree stage gave +32.4 ps but 13,600 buffers
in all, and was not taken.

## T5: the frozen slice outline, and the ECO margin

The slice hand-off changed twice while the top was built (15:01 and 15:45,
the latter with the slice outline frozen at 56%, 149.958 x 146.070 um), so
it is copied to the build's own folder (TOP_SLICE_SOURCE). On it the routed
top missed by 22.2 ps at one end, tl_wr_data[488] into the hash's
u_ingress.u_hash.stage1_sum[3][36], behind two hold buffers at its D pin.
The ECO stage, aiming at +5 ps, reached +5.2 ps, and sign-off read -0.3 ps,
since it counts the port budgets from u_walker.g_index[38].index_value[2] at
731 ps, 30 ps later than the flow's reference register. With a margin of
15 ps the ECO reached +15.2 ps.

## T6: the routed top

Removing the 78 buffers that stitching cut off changed the tree's hold
repair, which then left -23.1 ps at the hash's first stage (RSZ-0064). At
detailed route hold missed by 6.3 ps at 59 ends; the ECO's hold repair,
allowed to take setup slack, met hold by 4.9 ps with 929 buffers and left
setup at +12.2 ps; 2,064 nets were routed again with no marker. Antennas
none, 14,719 taps, fillers placed, the GDS merged with the slice's
(179 cells and blocks, none without layout). Die 682.020 x 341.010 um,
channels 9.774 um. The top's own cells are 72,021, of which 13,070 are
hold buffers and 2,048 clock buffers. The slices' registers stand 20 ps or
less before the registers' mean at SS (after one trim buffer on each of
u_slice_2, 3 and 6) and within 9 ps of it at FF.

Sign-off (build/signoff/top_slack): slack and electrical pass, setup +6.6 ps
(func, SS), hold +6.3 ps (FF), +22.8 ps (SS). Flat timing (both modes, SS
and FF): func setup +29.4 ps, hold +0.2 ps at SS and +2.5 ps at FF; shift
passes. Its bad case (one port net of slice parasitics) failed with 356,760
drivers not annotated, as it must.

## Not run or still open

- The spine route check at the kit's adjustment of 0.25 (toplevel-dr09) on
  T6's placement fails: 5, 7 and 4 tracks over on M2, M4 and M6, all at x 353
  to 366 um, y 186 to 195 um, where the APB's wires turn out of the north
  middle channel into the spine. Crossings per column boundary: 261, 1,256,
  1,307, 908 and 884. The layout's own route has no overflow there.
- The slice's hand-off Liberty views are wireless (flow/views.tcl); the
  top writes its own, but the slice's are still handed off so.
- Only slack and electrical were signed off; clocks, ir, drc, lvs, antenna
  and the rest were not run. The top's static drop is unmeasured.
- Hold in flat timing at SS is +0.2 ps, at the hash's first stage; the
  tree's latency (785 ps mean at SS) makes the port budgets' derates cost
  about 75 ps between the reference register and the capture.
