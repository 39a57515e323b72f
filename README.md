# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.6 with its eight slices](doc/images/top_routed.png)

Release 1.6 is commit b10585a. Its `make signoff` ran from a clean checkout of that commit
with an empty build folder (run R14, 8,683 s): the slice gives **SIGNOFF PASS** with 28
checks and the top gives **SIGNOFF PASS** with 29 checks. 24 of the 27 own checks
passed in that run. The other three failed on faults of the checks, not of the design: the
four-state check took the new payload output rs_read_late for a control output, and the
survivor proofs' copies of the LP pipe lacked its new late bit. Commit 4c1afea mends both
without touching the design, and the three checks pass on R14's build at that commit
(`runs/own_checks_10.txt`). Both runs of DR-01 at 8 and 20 miss-status entries pass.
The slice's release bars (`signoff run --release`) on R14's build give SIGNOFF PASS with 29 checks (`runs/slice_release_8.txt`). The top's release bars were not run. The slice's utilization misses the specification's 56% and stands in
`signoff/pending` (see Open items). The commits after b10585a change checks, records and
documents only.

Release 1.6 mends the parked reads of release 1.5 (Kokshetau-DTC design review, SP-7;
`runs/release16_layout.rst`). Each mend has a testbench case that fails on 9b834a9 at 16 and 8
entries and passes at 8, 16 and 20:

- **Sixteen parked reads hung their slice (O2).** A read that the top sent ahead of the begins
  of older writes is recorded in the slice's arrival order behind a place for each of them,
  and the begins fill those places as they arrive, so a begin never stands behind a read that
  waits for it. Reads that pass a begin are limited by the entries that they take (test=ordering,
  case O2 sixteen parked reads; test=random, case O2 hot lines of one slice).
- **Parked reads took every held-read slot (SP-7).** A slice has 32 held-read slots instead of
  16, and a new read loses its lane for one cycle at most, to an urgent replay or auxiliary
  access. A write that waits at the top for a begin credit lets reads pass it by 16,384 marks
  instead of 65 read numbers (test=latency, case SP-7 parked reads fill the slots, 24 and 40
  writes).
- **Late reads filled the top's read buffer of their slice (SP-7, SP-8).** Replays and fills
  come back on a late credit and a buffer place of their own (new slice pins rs_read_late and
  rq_read_late_credit), so they never take the place of a hit (test=latency, case SP-7 late
  reads fill the read buffer). The repeat of case SP-7 read of a burst line on lines of tag
  4095, a listed miss at 8 entries in release 1.5, passes with it.

The mends change both levels and add two slice pins, so both were laid out again by the same
scripts on the frozen outlines (specification, section 10). The top's global route now lets up
to six edges take one reserve track after its hot-spot rounds, and the slice's instance plan is
its new count. No ECO script or RTL patch was made, so none stands in the tree.

Release 1.5 (commit 9b834a9, run R10) mended RF-1 to RF-6 and the first form of SP-7
(`runs/release15_layout.rst`): a new begin joins the youngest waiting remap of its line (O6),
the reorder buffer keeps each inserted pointer until its filling write's sch_wr notice,
LP_FLUSH_BUSY and FP_INV_BUSY wait for the right walks and writes, reads leave the top in their
turn with the count of their begins ahead, and the reset synchronizer's scan_mode term is gone.

## Release 1.6 against release 1.5

Both columns come from whole `make signoff` runs from a clean checkout (R14 at b10585a, R10 at
9b834a9). The held-read rows come from test=latency in the project's simulator on each
release's RTL.

| Figure | Target | Release 1.5 (R10) | Release 1.6 (R14) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks; top not run |
| Own checks | all pass | all 27 pass | 24 of 27 in R14; the 3 others pass on R14's build after mends of the checks |
| Slice setup, hold at sign-off | met | +63.1 ps (SS), +0.7 ps (FF) | +32.0 ps (SS), +6.1 ps (FF) |
| Top setup, hold at sign-off | met | +40.7 ps (SS), +8.1 ps (FF) | +47.5 ps (SS), +7.5 ps (FF) |
| Flat timing, SS setup, SS and FF hold (netlist session) | met | +40.3 ps, +25.0 ps, +1.6 ps | +22.8 ps, +29.6 ps, +6.0 ps |
| Static IR drop, slice; top | 0.5%; 1.5% | 0.39%; 1.36% | 0.39% (2.73 mV); 1.40% (9.80 mV) on VDD and 1.37% (9.57 mV) on VSS |
| Top power at TT, workload, with its slices | reported | 400.60 mW | 412.10 mW |
| Slice power at TT, workload | reported | 47.19 mW | 48.61 mW |
| Slice cells, synthesized and placed | at most 46,000 synthesized | 37,210; 44,785 | 45,630; 53,388 |
| Slice utilization, placed and finished | 53.1%, 56% | 54.3%, 56.5% | 61.6%, 63.5% (pending) |
| Placed instances, top + 8 slices | about 200,000 estimated | 425,163 (66,883 + 8 x 44,785) | 494,403 (67,299 + 8 x 53,388) |
| Case SP-7 parked reads fill the slots, worst hit at 24/40 writes, 16 entries | at most 9 | 155/191 cycles | 9/9 cycles |
| Case SP-7 late reads fill the read buffer, worst hit, 16 entries | at most 9 | 19 cycles | 9 cycles |
| Case O2 sixteen parked reads, 16 entries | completes | 28 reads and 10 writes hang | completes 109 cycles after the results' release |
| Slice mutants, all and control | 85%, 70% | 86.7%, 85% | 86.7%, 85% |
| Top mutants, all and control | 85%, 70% | 86.7%, 85% | 86.7% (26/30), 70% (14/20) |
| Slice coverage, lines and branches | 90% | 100%, 99.1% | 99.8%, 99.1% |

The release 1.5 column of the held-read rows comes from the cases' first runs on 9b834a9; with
the case's stream alternating as it does now, 9b834a9 gives 103 and 179 cycles in the slots
case. The held reads' read rate (SP-8) is not measured.

## Targets and measured results

The following table compares each target of the specification with the figure measured in
release 1.6's run R14 (commit b10585a), with release 1.5's run R10 (commit 9b834a9) beside it,
unless a row names another run. Rows that R14 did not measure again (hash size, hold census)
keep their earlier figure. The runs are described in `runs/README.rst`, `runs/top_runs.rst`
and the records named. Power and IR figures rest on the typical-only view of
`fakeram7_128x64` and are estimates.

| Target | Specification | Release 1.6 (R14) | Release 1.5 (R10) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_15.txt`; R10 `slice_signoff_14.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `runs/top_signoff_10.txt`; R10 `top_signoff_9.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top not run | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `runs/release16_layout.rst`, section 4 |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +32.0 ps setup slack (func, SS) | +63.1 ps setup slack (func, SS) | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +6.1 ps (FF) | +0.7 ps (FF), at rq_complete_seq[3] | slice sign-off |
| Core clock, top | 800 MHz at SS | +47.5 ps setup slack (func, SS) | +40.7 ps setup slack (func, SS) | top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +7.5 ps (FF) | +8.1 ps (FF) | top sign-off |
| Flat timing across the hierarchy | own check | setup +22.8 ps (SS), hold +29.6 ps (SS) and +6.0 ps (FF); shift passes | setup +40.3 ps (SS), hold +25.0 ps (SS) and +1.6 ps (FF); shift passes | `make toplevel-flat-timing`, netlist session |
| Hold buffers in the top | at most half of R2's 14,974 | not counted (no census of R14) | not counted (no census of R10) | `make hold-census`; `runs/clock_trees.rst` |
| Slice utilization | 56% finished, 53.1% placed | 63.5% of a 20,644 um2 core; 61.6% placed; a miss, pending with a bound of 64.0% and 62.0% | 56.5% of a 20,644 um2 core; 54.3% placed | `make slice-check slice-check-finished`; `signoff/pending` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | 149.958 x 146.070 um, 21,904 um2 | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | slice signals M1 to M6; top signals M1 to M7, supply to M9 | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.73 mV), estimate | 0.39% (2.73 mV), estimate | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.40% (9.80 mV) on VDD and 1.37% (9.57 mV) on VSS, estimate | 1.36% (9.52 mV) on VDD and 1.33% (9.29 mV) on VSS, estimate | top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 48.61 mW, top with its slices 412.10 mW (workload, TT), estimate | slice 47.19 mW, top with its slices 400.60 mW (workload, TT), estimate | sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 96,000 hits of seeds 1 to 40, on the RTL and on the routed netlists; 9 at most in every held-read case | 8 cycles for all 96,000 hits of seeds 1 to 40, on the RTL and on the routed netlists | `make workload-rtl workload-netlist`, `runs/own_checks_10.txt` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles in every seed of 1 to 40, RTL and routed netlists | 1,000 and 1,000 per 1,000 cycles in every seed of 1 to 40, RTL and routed netlists | `runs/own_checks_10.txt` |
| Withdrawn 256x128 macro | absent everywhere | absent from 353 files of both levels and the kit copy | absent from 353 files of both levels and the kit copy | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 494,403 (67,299 top + 8 x 53,388), within 0.1% of the plan of 493,831 | 425,163 (66,883 top + 8 x 44,785), within 0.1% of the plan of 425,007 (run R9) | `make design-instances` |
| Slice cells | about 23,000 estimated | 45,630 synthesized (45,618 in the sign-off, ceiling 46,000), 53,388 placed | 37,210 synthesized, 44,785 placed | slice sign-off |
| Top cells | about 17,000 estimated | 47,105 synthesized, 67,299 placed | 45,950 synthesized, 66,883 placed | top sign-off |
| Miss-status entries | 8 to 20, 16 planned | 16; every new case passes at 8 and 20 by hand except ordering's chain-wake case below 13; DR-01 passes at 8, 16 and 20 | 16; every new case passes at 8 and 20 by hand except ordering's chain-wake case below 13 and one high-tag round at 8; DR-01 passes at 8, 16 and 20 | 91e0669, `runs/mshr_sweep.rst`; `make bench-entries`, `runs/dr01_stall.rst` |
| Coverage | 90% of lines and branches | slice 99.8% and 99.1%; top 99.8% and 99.3% | slice 100% and 99.1%; top 99.9% and 99.3% | sign-off |
| Mutants | 85% of all, 70% of control | slice 86.7% and 85%; top 86.7% (26/30), 70% (14/20) | slice 86.7% and 85%; top 86.7% (26/30), 85% (17/20) | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at the slice and the top; the routed top proved equal to the RTL with scan_en low | equiv and rtl pass at the slice and the top; the routed top proved equal to the RTL with scan_en low | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | slice 4 chains, top 5 chains through the slices: all shift | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels, with rs_read_late read as payload (commit 4c1afea) | 0 unknown, RTL and routed netlists of both levels | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine, in the placement's first round | no overflow in the spine, after the placement's third round; R7 failed by one track | `make toplevel-dr09`; `runs/top_spine.rst`, section 10 |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction clear of each | 54 M6 strap pin shapes, the M6 obstruction clear of each | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents (not counted again) | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| CI time | 20 minutes | not measured on release 1.6 | 45 min 36 s for `.ci/run` in a clean clone of e9bc345 with the slice's release bars beside it, every check passing; 36 min 15 s at 551ee79 with no other run on the machine; over the aim | `runs/ci_time.rst` |

## Open items

- **The top's release bars of release 1.6 were not run.** The slice's pass on R14's build
  (`runs/slice_release_8.txt`), after a first try beside the top's sign-off was stopped for want of
  memory (`runs/release16_layout.rst`, section 4).
- **The own checks passed in two steps.** In R14, 24 of 27 passed. The four-state check's
  payload list and the survivor proofs' copies were mended after it (commit 4c1afea), and the
  three failed checks pass on R14's build, but no whole make signoff has run them since.
- **The slice's utilization misses the specification's 56%.** The mended slice stands at 61.6%
  placed and 63.5% finished in the frozen outline (21,904 um2, unchanged). It stands in
  `signoff/pending` with bounds of 62.0% and 64.0%, which the floorplan and utilization checks
  read. 16 or 24 held-read slots fit better but left the hits of a write burst's slice at up to
  174 and 135 cycles.
- **Mutant survivors of release 1.6 were not worked out.** The slice keeps 1, 5, 15 and 28 of
  the whole draw and 100, 103 and 106 of the control draw. The top keeps 5, 8, 14 and 27 and the
  control mutants 94, 95, 96, 98, 101 and 102, at exactly the control limit of 70%, and its
  tries for equivalence did not run (`doc/verification.rst`, section 7.6).

- **Hold margins.** The slice signs off with hold +6.1 ps at FF and the top with +7.5 ps; flat
  timing reads +6.0 ps at FF. Flat timing takes the port budgets' reference register from both
  levels' registers, 6.3 ps earlier than the top's own constraints do, which the ECO's 8.5 ps
  margin covers (`runs/release15_layout.rst`, section 8).
- **The spine stays near capacity.** The spine route check passes in the first round on
  release 1.6's netlist, but with two late places per slice it failed through six rounds, and
  the top's global route after the clock tree needs one reserve track on five edges
  (`runs/release16_layout.rst`, section 2).
- **The instance plan moved.** Release 1.6's slice places 53,388 cells against release 1.5's
  44,785, beyond the 5% band, and its count became the slice's plan (specification, section
  8.1). The design, 494,403 placed cells, is about 2.5 times the estimate of 200,000.
- **Held reads are bounded by the slots.** A slice holds at most 32 reads. A read of a slice
  that holds 32 waits for a slot in its arrival register, its slice's lookup credits run out,
  and since reads leave the top in order the reads of every slice then stop until a held read
  leaves. With 16 slots the mended RTL still gave hits of up to 174 cycles in the case with
  40 writes, and the peak count of held reads in that case was not recorded. A hit
  delayed twice by auxiliary accesses while one slice takes a read every cycle still misses
  its deadline and waits for a free cycle (bank conflicts). The protocol models do not cover
  a read that reaches its slice ahead of an older begin of its line, or the places that such
  a read records for that begin.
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
- CI is over its 20-minute aim: `.ci/run` in a clean clone of 551ee79 passed every check in
  36 min 15 s with no other run on the machine (`runs/ci_time.rst`, section 15). At e9bc345
  it passed in 45 min 36 s beside the slice's release bars, which is not a figure of CI alone
  (section 16). CI was not timed on release 1.6. The bench's runs take about 152 s at the
  slice in the sign-off's simulator (R14), over the 40 s that the sign-off command advises,
  mostly the workload's 40 seeds.
- test=ordering's chain-wake case cannot be set up below 13 entries, since a begin leaves two
  entries free; only DR-01 runs at 8 and 20 in `make bench-entries`, and the other cases were
  run at those counts by hand.
- The victim choice case fixes two delays measured on the RTL (the choice 7 cycles after the
  fill's level-2 response, the LFSR's first step 4 edges after the core reset's release), and
  checks slice 2 only, without pinned ways.
- The flush drain may also wait for walks that are not the flush's (at most the 16 buffered
  walks, the column stages and 7 port places), and FP_INVALIDATE's early end may drop
  candidates on a brief pointer shortage, losing deduplication only.
- The reorder buffer's places of unfilled lines about doubled its cells, and a hit on a line
  not yet filled now takes a fresh line, so fewer duplicates are found.
- SP-8 (the read rate with held reads, which still need skipped acceptances for their free
  cycles) and SP-4 (the top's cell count above the specification's ceiling, 47,105 synthesized
  against 34,000) stay open. The slice's 45,630 synthesized cells stand 370 below its ceiling of
  46,000 in the sign-off's own count.
- Earlier items stand: the slice view's 1.1 ps optimism carried as margin, the ECO and flat
  timing reading different extractions, the bound of section 4.10 resting on measurement, and
  the DR-01 runs at 8 and 20 entries in their own configuration.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R14) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R14) |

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
whole sign-off of each level with `--record`, and every own check (`make own-checks`): the scan
shift simulation and the reset run from X of both levels, SLVT share, utilization, layers, the
top's outline and channels, the placed-instance count, flat timing across the hierarchy, the
top's equivalence proof, the macro map, the withdrawn-macro search, the sustained workload on
the RTL and on the routed netlists and the survivor proofs. It also runs `make bench-entries`.
