# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.7 with its eight slices](doc/images/top_routed.png)

Release 1.7 is commit 39ce255 with the records and documents that follow it. Its `make signoff`
ran from a clean checkout of that commit with an empty build folder (run R17, 11,332 s):
the slice gives **SIGNOFF PASS** with 28 checks in its whole run and **SIGNOFF PASS** with 29
checks under the release bars (`signoff run --release`), the top gives **SIGNOFF PASS** with
30 checks under the release bars, all 27 own checks pass, and both runs of DR-01 at 8
and 20 miss-status entries pass. `make signoff` now runs the release bars itself: the slice's
after its whole run with `--record`, the top's in place of its whole run (see Building). The
top's plain whole run was therefore not made in R17, and the top's rows of `runs/signoff.csv`
stay those of R14, against which the release bars compared the top's figures. The slice's
utilization misses the specification's 56% and stands in `signoff/pending` (see Open items).
The commits after 39ce255 change records and documents only.

Release 1.7 mends one of the two held-read faults of release 1.6 (Kokshetau-DTC design review,
SP-7; `runs/release17_layout.rst`):

- **Each replay delayed the later hits of its slice.** A replay that had waited 8 cycles took
  the read lane from a new read. While the slice took a read every cycle, each such cycle put
  every later read a cycle later, and hits reached 10 to 15 cycles. A replay now takes the lane
  only from a new read that cannot issue, and while new reads come every cycle it waits until
  the read window stops tl_rd_ready (O36). test=latency's case SP-7 replays delay later hits
  (6 writes) fails on release 1.6 (ed1330d) at 8, 16 and 20 entries with hits of 14 cycles, and
  test=remap's replay-bound case at 16 entries with hits of 10 cycles; both pass now at 8, 16
  and 20 entries. The 24-write round of the latter fails on
  ed1330d with falls of tl_rd_ready that O36 and O39 do not give, and passes now, its hits held
  to the bank-conflict bound (see Open items).
- **More than 32 held reads in one slice still stop the reads of every slice. Not mended.**
  test=held_burst (case SP-7 more than 32 held reads, 40 writes with two reads of each line)
  fails on ed1330d at 8, 16 and 20 entries, and on release 1.7 at 8 and 20 entries (hits of
  27 and 12 cycles); at 16 it passes. It is a listed miss, run by `make bench-listed` outside
  CI. Holding every read that the read window allows would take up to 128 held-read slots, far
  beyond the 427 cells left under the slice's ceiling of 46,000 synthesized cells.

The mend changes only the slice's miss-status file and held reads, with no pin and no top
RTL change. Release 1.6's database was not on the machine, so both levels were laid out again
by the same scripts (specification, section 10). The mended slice left one gcell edge one track
over capacity just above the seam keep-out of its back-to-back macro columns (run R15), and
that keep-out grew from 6 x 12 um to 10 x 24 um. No ECO script or RTL patch was made, so none
stands in the tree.

## Release 1.7 against release 1.6

Both columns come from whole `make signoff` runs from a clean checkout (R17 at 39ce255, R14 at
b10585a). The case rows come from the project's testbench on each release's RTL
(`doc/verification.rst`, section 7.7).

| Figure | Target | Release 1.6 (R14) | Release 1.7 (R17) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release bars only, see the next row |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks (on R14's build, later); top not run | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks |
| Own checks | all pass | 24 of 27; the 3 others pass on R14's build after mends of the checks | all 27 pass |
| Slice setup, hold at sign-off | met | +32.0 ps (SS), +6.1 ps (FF) | +29.3 ps (SS), +8.5 ps (FF) |
| Top setup, hold at sign-off | met | +47.5 ps (SS), +7.5 ps (FF) | +45.2 ps (SS), +6.9 ps (FF) |
| Flat timing, SS setup, SS and FF hold (netlist session) | met | +22.8 ps, +29.6 ps, +6.0 ps | +28.0 ps, +21.3 ps, +4.1 ps |
| Slice cells, synthesized (sign-off's count) and placed | at most 46,000 synthesized | 45,618; 53,388 | 45,573; 53,837 |
| Slice utilization, placed and finished | 53.1%, 56% | 61.6%, 63.5% (pending) | 61.4%, 63.6% (pending) |
| Case SP-7 replays delay later hits, 6 writes, worst hit, 16 entries | at most 9 | 14 cycles | 8 cycles |
| Replay-bound case of test=remap, worst hit against the first | equal | 10 against 8 cycles | 8 against 8 cycles |
| Case SP-7 more than 32 held reads, worst hit at 8, 16, 20 entries | at most 9 | 113, 31, 27 cycles | 27, 9, 12 cycles (listed miss) |
| Bank-conflict case, worst hit at 8, 16, 20 entries, 40 writes | not bound by the requirements | not run | 9, 132, 87 cycles |

## Targets and measured results

The following table compares each target of the specification with the figure measured in
release 1.7's run R17 (commit 39ce255), with release 1.6's run R14 (commit b10585a) beside it,
unless a row names another run. Rows that R17 did not measure again (hash size, hold census) keep
their earlier figure, and the CI time comes from a run of its own. The top's figures of R17 come from its release bars. The runs
are described in `runs/README.rst`, `runs/top_runs.rst` and the records named. Power and IR
figures rest on the typical-only view of `fakeram7_128x64` and are estimates.

| Target | Specification | Release 1.7 (R17) | Release 1.6 (R14) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_16.txt`; R14 `slice_signoff_15.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks; no plain run | SIGNOFF PASS, 29 checks | `runs/top_release_7.txt`; R14 `top_signoff_10.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks (on R14's build); top not run | `runs/slice_release_9.txt`, `runs/top_release_7.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +29.3 ps setup slack (func, SS) | +32.0 ps setup slack (func, SS) | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +8.5 ps (FF) | +6.1 ps (FF) | slice sign-off |
| Core clock, top | 800 MHz at SS | +45.2 ps setup slack (func, SS) | +47.5 ps setup slack (func, SS) | top release bars |
| Hold, top | 8 ps uncertainty at SS and FF | +6.9 ps (FF) | +7.5 ps (FF) | top release bars |
| Flat timing across the hierarchy | own check | setup +28.0 ps (SS), hold +21.3 ps (SS) and +4.1 ps (FF); shift passes | setup +22.8 ps (SS), hold +29.6 ps (SS) and +6.0 ps (FF); shift passes | `make toplevel-flat-timing`, netlist session |
| Hold buffers in the top | at most half of R2's 14,974 | not counted (no census of R17) | not counted (no census of R14) | `make hold-census`; `runs/clock_trees.rst` |
| Slice utilization | 56% finished, 53.1% placed | 63.6% of a 20,644 um2 core; 61.4% placed; a miss, pending with a bound of 64.0% and 62.0% | 63.5% of a 20,644 um2 core; 61.6% placed; the same miss | `make slice-check slice-check-finished`; `signoff/pending` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | 149.958 x 146.070 um, 21,904 um2 | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | slice signals M1 to M6; top signals M1 to M7, supply to M9 | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.73 mV) on VSS and 0.38% (2.69 mV) on VDD, estimate | 0.39% (2.73 mV), estimate | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.40% (9.82 mV) on VDD and 1.37% (9.58 mV) on VSS, estimate | 1.40% (9.80 mV) on VDD and 1.37% (9.57 mV) on VSS, estimate | top release bars; `runs/top_grid.rst` |
| Power | reported | slice 48.68 mW, top with its slices 412.45 mW (workload, TT), estimate | slice 48.61 mW, top with its slices 412.10 mW (workload, TT), estimate | sign-off |
| Read hit latency | at most 9 cycles, without bank conflicts | 8 cycles for all 96,000 hits of seeds 1 to 40, on the RTL and on the routed netlists; 9 at most in every held-read case but test=held_burst at 8 and 20 entries (27 and 12 cycles); hits delayed by bank conflicts with a write burst's remaps up to 132 cycles (test=latency, case bank conflicts beside a write burst) | 8 cycles for all 96,000 hits of seeds 1 to 40, on the RTL and on the routed netlists; hits of up to 14 cycles behind replays | `make workload-rtl workload-netlist`, `runs/own_checks_11.txt`; `doc/verification.rst`, section 7.7 |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles in every seed of 1 to 40, RTL and routed netlists | 1,000 and 1,000 per 1,000 cycles in every seed of 1 to 40, RTL and routed netlists | `runs/own_checks_11.txt` |
| Withdrawn 256x128 macro | absent everywhere | absent from 355 files of both levels and the kit copy | absent from 353 files of both levels and the kit copy | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 497,659 (66,963 top + 8 x 53,837), within 1% of the plan of 493,831 | 494,403 (67,299 top + 8 x 53,388), within 0.1% of the plan | `make design-instances` |
| Slice cells | about 23,000 estimated | 45,573 synthesized in the sign-off's count (ceiling 46,000), 53,837 placed | 45,618 synthesized in the sign-off's count, 53,388 placed | slice sign-off |
| Top cells | about 17,000 estimated | 47,931 synthesized, 66,963 placed | 47,105 synthesized, 67,299 placed | top release bars |
| Miss-status entries | 8 to 20, 16 planned | 16; every bench run passes at 20, and at 8 except ordering's chain-wake case (below 13) and the workload's write rate; DR-01 passes at 8, 16 and 20; test=held_burst fails at 8 and 20 | 16; the same, without test=held_burst | `doc/verification.rst`, section 7.7; `make bench-entries`, `runs/dr01_stall.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.3%; top 99.9% and 99.5% | slice 99.8% and 99.1%; top 99.8% and 99.3% | sign-off |
| Mutants | 85% of all, 70% of control | slice 86.7% (26/30) and 85% (17/20); top 86.7% (26/30) and 80% (16/20) | slice 86.7% and 85%; top 86.7% (26/30), 70% (14/20) | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at the slice and the top; the routed top proved equal to the RTL with scan_en low | equiv and rtl pass at the slice and the top; the routed top proved equal to the RTL with scan_en low | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | slice 4 chains, top 5 chains through the slices: all shift | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | 0 unknown, RTL and routed netlists of both levels, after the check's mend (commit 4c1afea) | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine, in the placement's first round | no overflow in the spine, in the placement's first round | `make toplevel-dr09`; `runs/top_spine.rst`, section 10 |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction clear of each | 54 M6 strap pin shapes, the M6 obstruction clear of each | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents (not counted again) | 7,135 cells, 6,683 XOR2 equivalents (not counted again) | 968177d, `make hash-count` |
| CI time | 20 minutes | 29 min 2 s for `.ci/run` in a clean clone of 14bdde7 with no other run on the machine; over the aim | not measured on release 1.6 | `runs/ci_time.rst` |

## Open items

- **More than 32 held reads in one slice stop the reads of every slice (SP-7, not mended).**
  Once 32 reads of a slice are held, its next read of a written line waits in the slice's
  arrival register for a held-read slot, the reads behind it wait with it, and when the
  slice's lookup credits run out the reads of every slice wait at the top, since reads leave
  the top in order. test=held_burst shows it at 8 and 20 entries (hits of 27 and 12 cycles)
  and is a listed miss (`make bench-listed`, outside CI). A mend would have to hold every read
  that the read window allows, up to 128 per slice, and 96 more slots of 57 bits each do not
  fit the 427 cells left under the slice's ceiling. Interface section 4.6 and specification
  section 4.9 state the bound.
- **Hits delayed by bank conflicts wait for O36, not O39.** After two read-lane cycles lost to
  remap starts or auxiliary accesses of their LP half, a slice's hits leave as late reads. The
  merge asks for O39's skipped acceptance only for a late read at the head of its slice's read
  buffer, so a late hit behind newer hits of its slice waits until O36 stops read acceptance:
  up to 132 cycles in test=latency's bank-conflict case at 16 entries. The requirements allow
  bank conflicts; interface 4.6 and the O39 row state this. Because of bank conflicts the
  24-write round of case SP-7 replays delay later hits is held to that case's bound of 140
  cycles, not to 9: it measured 11 cycles at 16 and 20 entries, from three lane cycles lost to remap starts
  and auxiliary accesses and none to a replay (a probe outside the tree).
- **The top's plain whole run was not made in R17.** `make signoff` runs the top's release
  bars in its place, which hold the same checks to the same or tighter limits and compared the
  figures with R14's record. The top's rows of `runs/signoff.csv` are therefore R14's.
- **The slice's utilization misses the specification's 56%.** The slice stands at 61.4%
  placed and 63.6% finished in the frozen outline (21,904 um2, unchanged). It stands in
  `signoff/pending` with bounds of 62.0% and 64.0%, which the floorplan and utilization checks
  read.
- **Mutant survivors of release 1.7 were not worked out.** The slice keeps 1, 5, 15 and 27 of
  the whole draw and 100, 103 and 106 of the control draw. The top keeps 5, 8, 14 and 27 of the whole draw and the control mutants 94, 97, 100 and 101. Its tries of the survivors for equivalence and for unused differences were killed by the system for want of memory (a synthesis process at 24 GB while the other checks ran), although no other run was on the machine, so none was tried (`doc/verification.rst`, section 7.8).
- **Hold margins.** The slice signs off with hold +8.5 ps at FF and the top with +6.9 ps;
  flat timing reads +4.1 ps at FF. Flat timing takes the port budgets' reference register from
  both levels' registers, 6.3 ps earlier than the top's own constraints do, which the ECO's
  8.5 ps margin covers (`runs/release15_layout.rst`, section 8).
- **The spine stays near capacity.** The spine route check passes in the first round, and the
  top's global route after the clock tree took one reserve track on four edges
  (`runs/release17_layout.rst`).
- **The design is about 2.5 times the estimate.** 497,659 placed cells, 0.8% over the plan of
  493,831 and within its 5% band (specification, section 8.1).
- The protocol models do not cover a read that reaches its slice ahead of an older begin of
  its line, or the places that such a read records for that begin.
- **FP_INVALIDATE behind LP_FLUSH.** FP_INV_BUSY can read 0 before the FP cache is cleared
  while LP_FLUSH runs ahead of it; every FP candidate is then dropped until the clear has
  run, which loses deduplication for that time. CMD.LP_FLUSH alone still waits for the next
  region while a waiting write's line is dirty. The bench's model takes the clear as done
  when FP_INV_BUSY falls, so traffic that repeated fingerprints in that window could give
  false errors; no case sends such traffic.
- **LP_FLUSH's wait.** During the sweep a slice also waits for write-backs of lines dirtied
  after the command. The walker's drain is unchanged and rests on a slice's last walk write
  reaching its source buffer 2 cycles after it leaves the slice, against 6 cycles before the
  drain starts; the flush-victim case shows it at the ports, and nothing proves it. The
  bench's wait for quiet walks can return while a slow read response is still on its way.
- CI is over its 20-minute aim: `.ci/run` in a clean clone of 14bdde7 (release 1.7) passed every check in 29 min 2 s with no other run on the machine (`runs/ci_time.rst`, section 17). The bench's runs take about 124 s at the slice in
  the sign-off's simulator (R17), over the 40 s that the sign-off command advises, mostly the
  workload's 40 seeds.
- test=ordering's chain-wake case cannot be set up below 13 entries, since a begin leaves two
  entries free; only DR-01 runs at 8 and 20 in `make bench-entries`, and the other cases were
  run at those counts in a scratch simulator build.
- The victim choice case fixes two delays measured on the RTL (the choice 7 cycles after the
  fill's level-2 response, the LFSR's first step 4 edges after the core reset's release), and
  checks slice 2 only, without pinned ways.
- The flush drain may also wait for walks that are not the flush's (at most the 16 buffered
  walks, the column stages and 7 port places), and FP_INVALIDATE's early end may drop
  candidates on a brief pointer shortage, losing deduplication only.
- The reorder buffer's places of unfilled lines about doubled its cells, and a hit on a line
  not yet filled now takes a fresh line, so fewer duplicates are found.
- SP-8 (the read rate with held reads, which need skipped acceptances or O36's stop for their
  free cycles, and whose replays now wait for the read window while their slice takes a read
  every cycle) and SP-4 (the top's cell count above the specification's ceiling, 47,931
  synthesized against 34,000) stay open.
- Earlier items stand: the slice view's 1.1 ps optimism carried as margin, the ECO and flat
  timing reading different extractions, the bound of section 4.10 resting on measurement, and
  the DR-01 runs at 8 and 20 entries in their own configuration.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R17) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R17) |

## Documents

- `doc/specification.rst`: function, units, pipeline, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of every ordering case
- `doc/design_review.rst`: the review table with the test or run for each finding
- `doc/protocol_models.rst`: the Murphi models of the messages and of the slice pipeline
- `doc/verification.rst`: the testbench and its runs
- `doc/macro_map.rst`: the old arrays against the new macros
- `doc/integration.rst`: notes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which one runs each step

## Building

The tools are listed in `tools/README.rst`. The project also needs the machine's `signoff`
command, which is its sign-off, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (section Tests) |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make bench` | the testbench runs of both levels through the sign-off command |
| `make slice-handoff` | the slice from RTL to GDS, then its views: LEF, Liberty and SPEF per corner, netlists with and without supplies, SDC per mode and a manifest |
| `make toplevel-handoff` | the top with the slices as blocks, on the slice's own hand-off views, to the same set of views |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the own scripts |
| `make mshr-sweep` | the miss-status entries measured at 8 to 16, outside CI |
| `make bench-entries` | case DR-01 at 8 and 20 miss-status entries through the sign-off command's design and bench checks |
| `make bench-listed` | the listed miss test=held_burst at 8, 16 and 20 miss-status entries in the project's simulator, outside CI; fails while the miss stands |
| `make dr01-stall` | the DR-01 diagnosis runs of `runs/dr01_stall.rst`, outside CI |
| `make survivor-proofs` | the proofs of the top's mutants 98 and 99, an own check |

## Tests

The test command is `make ci`. It runs three lanes side by side: the top's
`signoff run --only lock,mutants`, whose design and bench checks run in the third lane; the flow's part; and the other sign-off runs
(`--only lock,design,bench,coverage` at both levels, `make bench-entries` and the slice's mutants). The flow's part
runs the slice flow through placement, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply, the equivalence proof of the
placed slice netlist against the RTL, `signoff run --early` on both levels, the floorplan and
scan target check, the withdrawn-macro search and each own check's bad input. The flow stops at
the placed slice, and the floorplan check holds it to the placed stage's planned utilization of
53.1% (Kokshetau-DTC specification, section 5.1). `make signoff` checks the finished slice
against 56%.
`.ci/run` in a clean clone of commit 14bdde7 (release 1.7's tests) passed every check in 29 min 2 s
with no other run on the machine (`runs/ci_time.rst`, section 17).
`.ci/run` in a clean clone of commit fc29307 (release 1.3) passed every check in 21 min 22 s on
an idle machine, over the 20 minutes that CI aims at (`runs/ci_time.rst`, section 12). In a clean clone of a98142a
(release 1.5's candidate with its records) it passed every check in 33 min 42 s, with R6's top
sign-off running beside it, so the figure is not that of an idle machine (`runs/ci_time.rst`,
section 14).

The sustained workload (test=workload) runs seeds 1 to 40 in turn, each with its own
2,400-cycle window, prints a line for each seed and fails on any seed that misses a goal;
`make workload-rtl` and `make workload-netlist` judge every seed of the set and fail on a
missed or missing seed (`make check-workload-bad` shows both).

`make signoff` runs outside CI. It builds both levels to GDS and their hand-off views, runs the
slice's whole sign-off with `--record` and then its release bars, runs the top's release bars
(`signoff run --release`, which hold every check of the whole sign-off to the same or tighter
limits and compare its figures with the committed record; `SIGNOFF_TOP_BARS=` gives the top's
plain run with `--record` instead), and every own check (`make own-checks`): the scan
shift simulation and the reset run from X of both levels, SLVT share, utilization, layers, the
top's outline and channels, the placed-instance count, flat timing across the hierarchy, the
top's equivalence proof, the macro map, the withdrawn-macro search, the sustained workload on
the RTL and on the routed netlists and the survivor proofs. It also runs `make bench-entries`.
