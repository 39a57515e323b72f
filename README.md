# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.5 with its eight slices](doc/images/top_routed.png)

Release 1.5 is commit 9b834a9, tagged `release-1.5`. Its `make signoff` ran from a clean checkout of commit
9b834a9 with an empty build folder (run R10, 7,039 s): the slice gives **SIGNOFF PASS**
with 28 checks, the top gives **SIGNOFF PASS** with 29 checks, `signoff/pending` is empty, **all 27 own checks
pass** and both runs of DR-01 at 8 and 20 miss-status entries pass. The release bars
(`signoff run --release`) on R10's build give SIGNOFF PASS at both levels (slice 29 checks,
top 30). The commits after 9b834a9 change records and documents only.

Release 1.5 mends seven faults of release 1.4's RTL at their cause, each with testbench cases
that fail on the RTL before the mend and pass on the mended RTL (Kokshetau-DTC design review,
RF-1 to RF-6 and SP-7; `runs/release15_layout.rst`, sections 5 and 8):

- **RF-1, O6.** A new remap-begin joins the youngest waiting remap of its line before a read
  miss of the line in the macro stage, so two writes of a line leave in acceptance order
  (test=ordering, case O6 chain behind a read miss).
- **RF-2, a dup write named a line before its fill.** The reorder buffer keeps each inserted
  pointer in one of 32 places until its filling write's sch_wr notice, and a hit on a kept
  pointer takes a fresh pointer without an insert (test=fp, case fresh line).
- **RF-3 and RF-6, LP_FLUSH_BUSY.** The busy bit stays 1 until the walk write of every line
  that was dirty at the command has been taken on walk_req: the walker counts down the walks
  that it held when the last slice finished, and each slice waits for every write-back that
  it held between the command and the end of its sweep, dirty victims of installs included
  (test=writeback, cases flush walks taken and flush victim taken).
- **RF-4, FP_INVALIDATE hung.** FP_INV_BUSY also falls when the oldest older write waits for a
  pointer that the allocator cannot give, and the older writes that retire later drop their
  FP candidate (test=apb, case invalidate pointer wait). It falls so too while the command
  still waits behind LP_FLUSH, whose sweep waits on the lines of those writes or of failed
  compares owed a pointer, and every candidate is dropped until the clear has run (test=apb,
  cases flush invalidate pointer wait and flush compare pointer wait).
- **SP-7, a write burst to one slice held the hits of every slice.** A read leaves the top's
  ingress in its turn with the count of its slice's older writes up to the youngest of its
  line, and in the slice a read behind a waiting begin of its own line is parked in a
  held-read slot until that begin's entry is released, so no read waits in the arrival
  register behind it (test=latency, cases SP-7, SP-7 read of a burst line and SP-7 every
  burst line). A begin leaves two entries free, and the reorder limit counts from the FP
  queue's issue. The sustained workload is judged over seeds 1 to 40, and a figure that
  misses its goal fails the run.
- **RF-5, the reset synchronizer.** Its scan_mode term, which had no effect, is gone, and the
  comments, the shift constraints and the top's crossing entry give the synchronizer as built.
  No testbench case can fail on the old RTL, since the behaviour is the same, and the
  sign-off's crossing check searches func only ("mode shift only shifts scan chains, and was
  not searched").

Every case also passes at 8 and 20 miss-status entries, run by hand with the define
DTC_MSHR_ENTRIES, except test=ordering's chain-wake case below 13 entries and the repeat of
case SP-7 read of a burst line on lines of tag 4095 at 8 entries (see Open items). The
changes touch both levels, and the slice gained three pins, so both were laid out again from
the mended RTL by the same scripts on the frozen outlines (specification, section 10). Layout
steps added on the way (`runs/release15_layout.rst`, `runs/top_spine.rst`, section 10): the
top's global route spreads the cells round an edge left over its adjusted capacity, the slice
repairs hold on its routed wires, the slice's walk, write and reference-count pins have a span
of their own, the spine's rows stop sixteen rows short of the slices and are placed at a
density of 0.25 with the spine route check's router adjustment, the placed top is routed as
that check routes it and spread round any gcell over capacity, and the top's ECO pads hold to
8.5 ps. The top's grid gained one VDD strap on M3 and one on M7 in the strip by the west edge
(`runs/top_grid.rst`, section 11). No ECO script or RTL patch was made, so none stands in the
tree.

## Release 1.5 against release 1.4

Both columns come from whole `make signoff` runs from a clean checkout (R10 at 9b834a9, R5 at
cb13a43). The workload rows are the own checks' runs over the seed set of each release.

| Figure | Target | Release 1.4 (R5) | Release 1.5 (R10) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Release bars | `signoff run --release` | slice and top pass | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks |
| Own checks | all pass | all pass | all 27 pass |
| Slice setup, hold at sign-off | met | +51.0 ps, +8.0 ps | +63.1 ps (SS), +0.7 ps (FF) |
| Top setup, hold at sign-off | met | +46.8 ps, +2.8 ps | +40.7 ps (SS), +8.1 ps (FF) |
| Flat timing, SS setup, SS and FF hold (netlist session) | met | +38.6 ps, +15.0 ps, +3.6 ps | +40.3 ps, +25.0 ps, +1.6 ps |
| Static IR drop, slice; top | 0.5%; 1.5% | 0.39%; 1.33% | 0.39% (2.73 mV); 1.36% (9.52 mV) on VDD and 1.33% (9.29 mV) on VSS |
| Top power at TT, workload, with its slices | reported | 388.48 mW | 400.60 mW |
| Slice power at TT, workload | reported | 46.41 mW | 47.19 mW |
| Slice cells, synthesized and placed | | 35,692; 42,793 | 37,210; 44,785 |
| Slice utilization, placed and finished | 53.1%, 56% | 53.1%, 55.0% | 54.3%, 56.5% |
| Placed instances, top + 8 slices | about 200,000 estimated | 402,778 | 425,163 (66,883 + 8 x 44,785) |
| Workload over its seed set, RTL | 1,000 and 1,000 per 1,000 cycles, hits at most 9 | seed 1 alone: 1,000, 1,000, 8 | seeds 1 to 40: 1,000 and 1,000 in every seed, all 96,000 hits at 8 cycles |
| Workload over its seed set, routed netlists | the same | seed 1 alone: 1,000, 1,000, 8 | seeds 1 to 40: the same as the RTL |
| Case SP-7, worst hit and tl_rd_ready low at 16/24/40 writes (RTL) | at most 9, none | 20/108/153 cycles, 0/87/251 cycles | 9/9/9 cycles, 0/0/0 cycles |
| Slice mutants, all and control | 85%, 70% | 93.3%, 90% | 86.7%, 85% |
| Top mutants, all and control | 85%, 70% | 90%, 85% | 86.7% (26/30), 85% (17/20) |
| Slice coverage, lines and branches | 90% | 100%, 99.2% | 100%, 99.1% |

The release 1.4 column of the workload rows is its own check, which judged seed 1 alone; the
same command with `+seed=33` on release 1.4 gave 942 reads, 944 writes and hits up to 110
cycles while its test passed. On release 1.4's RTL the new seed set fails at seeds 2, 3, 5, 7
and more (`runs/release15_layout.rst`, section 5). The SP-7 row comes from test=latency in the
project's simulator on the RTL of R10.

## Targets and measured results

The following table compares each target of the specification with the figure measured in the
release 1.5 candidate's run R10 (commit 9b834a9), with release 1.4's run R5 (commit cb13a43)
beside it, unless a row names another run. Rows that R10 did not measure again (hash size,
hold census) keep their earlier figure. The runs are described in `runs/README.rst`,
`runs/top_runs.rst` and the records named. Power and IR figures rest on the typical-only view
of `fakeram7_128x64` and are estimates.

| Target | Specification | Release 1.5 candidate (R10) | Release 1.4 (R5) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_14.txt`; R5 `slice_signoff_11.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `runs/top_signoff_9.txt`; R5 `top_signoff_6.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `runs/slice_release_7.txt`, `runs/top_release_6.txt`; R5 `slice_release_5.txt`, `top_release_4.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +63.1 ps setup slack (func, SS) | +51.0 ps setup slack (func, SS) | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +0.7 ps (FF), at rq_complete_seq[3] | +8.0 ps (FF) | slice sign-off |
| Core clock, top | 800 MHz at SS | +40.7 ps setup slack (func, SS) | +46.8 ps setup slack (func, SS) | top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +8.1 ps (FF) | +2.8 ps (FF) | top sign-off |
| Flat timing across the hierarchy | own check | setup +40.3 ps (SS), hold +25.0 ps (SS) and +1.6 ps (FF); shift passes | setup +38.6 ps (SS), hold +15.0 ps (SS) and +3.6 ps (FF); shift passes | `make toplevel-flat-timing`, netlist session |
| Hold buffers in the top | at most half of R2's 14,974 | not counted (no census of R10) | 938 | `make hold-census`; `runs/clock_trees.rst` |
| Slice utilization | 56% finished, 53.1% placed | 56.5% of a 20,644 um2 core; 54.3% placed | 55.0% of a 20,644 um2 core; 53.1% placed | `make slice-check slice-check-finished` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | 149.958 x 146.070 um, 21,904 um2 | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | slice signals M1 to M6; top signals M1 to M7, supply to M9 | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.73 mV), estimate | 0.39% (2.7 mV), estimate | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.36% (9.52 mV) on VDD and 1.33% (9.29 mV) on VSS, estimate | 1.33% (9.28 mV) on the worse rail, estimate | top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 47.19 mW, top with its slices 400.60 mW (workload, TT), estimate | slice 46.41 mW, top with its slices 388.48 mW (workload, TT), estimate | sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 96,000 hits of seeds 1 to 40, on the RTL and on the routed netlists | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | `make workload-rtl workload-netlist`, `runs/own_checks_9.txt` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles in every seed of 1 to 40, RTL and routed netlists | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | `runs/own_checks_9.txt` |
| Withdrawn 256x128 macro | absent everywhere | absent from 353 files of both levels and the kit copy | absent from 351 files of both levels and the kit copy | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 425,163 (66,883 top + 8 x 44,785), within 0.1% of the plan of 425,007 (run R9) | 402,778 (60,434 top + 8 x 42,793), the measured plan | `make design-instances` |
| Slice cells | about 23,000 estimated | 37,210 synthesized, 44,785 placed | 35,692 synthesized, 42,793 placed | slice sign-off |
| Top cells | about 17,000 estimated | 45,950 synthesized, 66,883 placed | 40,553 synthesized, 60,434 placed | top sign-off |
| Miss-status entries | 8 to 20, 16 planned | 16; every new case passes at 8 and 20 by hand except ordering's chain-wake case below 13 and one high-tag round at 8; DR-01 passes at 8, 16 and 20 | 16, the fewest that meet every target; DR-01 passes at 8, 16 and 20 within the bound of section 4.10 | 91e0669, `runs/mshr_sweep.rst`; `make bench-entries`, `runs/dr01_stall.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.1%; top 99.9% and 99.3% | slice 100% and 99.2%; top 99.9% and 99.4% | sign-off |
| Mutants | 85% of all, 70% of control | slice 86.7% and 85%; top 86.7% (26/30), 85% (17/20) | slice 93.3% and 90%; top 90% and 85% | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at the slice and the top; the routed top proved equal to the RTL with scan_en low | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | slice 4 chains, top 5 chains through the slices: all shift | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | 0 unknown, RTL and routed netlists of both levels | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine, after the placement's third round; R7 failed by one track | no overflow in the spine | `make toplevel-dr09`; `runs/top_spine.rst`, section 10 |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction clear of each | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| CI time | 20 minutes | 45 min 36 s for `.ci/run` in a clean clone of e9bc345 with the slice's release bars beside it, every check passing; 36 min 15 s at 551ee79 with no other run on the machine; over the aim | not measured on release 1.4 (see below); the top's mutant lane by hand 24 min 58 s with 6 processes on a loaded machine | `runs/ci_time.rst` |

## Open items

- **Thin hold margins.** The slice signs off with hold +0.7 ps at FF, at rq_complete_seq[3]
  into its complete queue (R7: +8.0 ps), and flat timing reads +1.6 ps at FF at the top's
  input ports. Flat timing takes the port budgets' reference register from both levels'
  registers, 6.3 ps earlier than the top's own constraints do, which the ECO's 8.5 ps margin
  now covers (`runs/release15_layout.rst`, section 8).
- **The spine route check (DR-09) passes only after rounds.** On release 1.5's netlist the
  check's route at 0.25 holds the spine near capacity: the first route leaves one gcell over
  in the middle of the spine, and the placement's third round routes clean. A small move of
  cells shifts the gcells over capacity rather than removing them (`runs/top_spine.rst`,
  section 10).
- **The instance plan moved.** Run R9's count, 425,007 placed cells, failed release 1.4's plan
  of 402,778 by 5.5% and became release 1.5's plan (specification, section 8.1). The design is
  about 2.1 times the estimate of 200,000.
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
- **Mutant survivors.** The slice's survivors 1, 15 and 28 of the whole draw and 103, 108 and
  109 of the control draw were not worked out; 4 changes a count only from 16 begins ahead,
  which no case sets up (`doc/verification.rst`, section 7.5). The top's survivors are 2, 6, 7 and 27 of the whole draw and 100, 101 and 108 of the control draw; 6 is the hash bit read as no difference at the ports before, 100 is the change of the proved mutant 98 of an earlier draw, and 101 is at the line of the proved mutant 99 (`doc/verification.rst`, section 7.4). The rest were not worked out for this draw. The survivor
  proofs of `tests/cases/survivor_proofs` stand for an earlier draw of the top.
- CI is over its 20-minute aim: `.ci/run` in a clean clone of 551ee79 passed every check in
  36 min 15 s with no other run on the machine (`runs/ci_time.rst`, section 15). At e9bc345
  it passed in 45 min 36 s beside the slice's release bars, which is not a figure of CI alone
  (section 16). The bench's runs take about 95 s at the slice in the sign-off's
  simulator (R10), over the 40 s that the sign-off command advises, mostly the workload's 40
  seeds.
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
- SP-8 (two held reads with no free sch_rd cycle) and SP-4 (the top's cell count above the
  specification's ceiling, 45,950 synthesized against 34,000) stay open.
- Earlier items stand: the slice view's 1.1 ps optimism carried as margin, the ECO and flat
  timing reading different extractions, the bound of section 4.10 resting on measurement, and
  the DR-01 runs at 8 and 20 entries in their own configuration.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R10, as R8 and R9) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R10) |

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
