# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.5 with its eight slices](doc/images/top_routed.png)

Release 1.5 is not released: both levels sign off, but one own check fails. Its `make
signoff` ran from a clean checkout of commit e24ee79 with an empty build folder (run R7,
10,066 s): the slice and the top each give **SIGNOFF PASS** (28 and 29 checks), and the
release bars (`signoff run --release`) on the same build give SIGNOFF PASS at both levels (slice 29 checks, top 30). `signoff/pending`
is empty and both runs of DR-01 at 8 and 20 miss-status entries pass. **26 of the 27 own
checks pass; the spine route check (DR-09) fails** with one M4 gcell edge of the spine one
track over its capacity at the kit's 0.25, so `make signoff` ended with "failed: own-checks"
and no `release-1.5` tag was made (see Open items). Commit e24ee79 gave the top's grid VDD
straps by the west edge, which took the top's static drop from R6's 1.77% to 1.36%. Release
1.4 (commit cb13a43, tag `release-1.4`) remains the last release. The commits after e24ee79
change records and documents only.

Release 1.5 mends six faults of release 1.4's RTL at their cause, each with a testbench case
that fails on the RTL of cb13a43 and passes on the mended RTL (Kokshetau-DTC design review,
RF-1 to RF-5 and SP-7; `runs/release15_layout.rst`, section 5):

- **RF-1, O6.** A new remap-begin joins the youngest waiting remap of its line before a read
  miss of the line in the macro stage, so two writes of a line leave in acceptance order
  (test=ordering, case O6 chain behind a read miss).
- **RF-2, a dup write named a line before its fill.** The reorder buffer keeps each inserted
  pointer in one of 32 places until its filling write's sch_wr notice, and a hit on a kept
  pointer takes a fresh pointer without an insert (test=fp, case fresh line).
- **RF-3, LP_FLUSH_BUSY.** The busy bit stays 1 until every walk write of the flush has been
  taken on walk_req: the walker counts down the walks that it held when the last slice
  finished (test=writeback, case flush walks taken).
- **RF-4, FP_INVALIDATE hung.** FP_INV_BUSY also falls when the oldest older write waits for a
  pointer that the allocator cannot give, and the older writes that retire later drop their
  FP candidate (test=apb, case invalidate pointer wait). It falls so too while the command
  still waits behind LP_FLUSH, whose sweep waits on the lines of those writes or of failed
  compares owed a pointer, and every candidate is dropped until the clear has run (test=apb,
  cases flush invalidate pointer wait and flush compare pointer wait).
- **SP-7, a write burst to one slice held the hits of every slice.** A read leaves the top's
  ingress once no older write of its own line waits there, in the slice it may pass waiting
  begins of other lines, a begin leaves two entries free, and the reorder limit counts from
  the FP queue's issue (test=latency, case SP-7). The sustained workload is now judged over
  seeds 1 to 40, and a figure that misses its goal fails the run.
- **RF-5, the reset synchronizer.** Its scan_mode term, which had no effect, is gone, and the
  comments, the shift constraints and the top's crossing entry give the synchronizer as built.
  No testbench case can fail on the old RTL, since the behaviour is the same, and the
  sign-off's crossing check searches func only ("mode shift only shifts scan chains, and was
  not searched").

Every case also passes at 8 and 20 miss-status entries, run by hand with the define
DTC_MSHR_ENTRIES (test=ordering's chain-wake case cannot be set up below 13 entries; see Open
items). The changes touch both levels, so both were laid out again from the mended RTL by
the same scripts on the frozen outlines (specification, section 10). Two layout steps were
added on the way (`runs/release15_layout.rst`): the top's global route spreads the cells round
an edge left over its adjusted capacity and may let one edge take one reserve track, and the
slice repairs hold on its routed wires. The walk chain also registers the buffer counts that
the flush drain reads, which had pulled the chain's logic across the die. The top's grid
gained one VDD strap on M3 and one on M7 in the strip by the west edge, where the tl_ pins'
input buffers stand (`runs/top_grid.rst`, section 11). No ECO script or RTL patch was made, so none stands in the tree.

## Release 1.5 against release 1.4

Both columns come from whole `make signoff` runs from a clean checkout (R7 at e24ee79, R5 at
cb13a43). The workload rows are the own checks' runs over the seed set of each release.

| Figure | Target | Release 1.4 (R5) | Release 1.5 (R7) |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Release bars | `signoff run --release` | slice and top pass | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks |
| Own checks | all pass | all pass | 26 of 27; the spine route check (DR-09) fails by one track |
| Slice setup, hold at sign-off | met | +51.0 ps, +8.0 ps | +47.2 ps, +8.0 ps |
| Top setup, hold at sign-off | met | +46.8 ps, +2.8 ps | +62.8 ps (SS), +2.5 ps (FF) |
| Flat timing, SS setup, SS and FF hold (netlist session) | met | +38.6 ps, +15.0 ps, +3.6 ps | +40.3 ps, +15.4 ps, +3.5 ps |
| Static IR drop, slice; top | 0.5%; 1.5% | 0.39%; 1.33% | 0.39% (2.73 mV); 1.36% (9.49 mV, VDD) |
| Top power at TT, workload, with its slices | reported | 388.48 mW | 398.91 mW |
| Slice power at TT, workload | reported | 46.41 mW | 47.07 mW (clock 1.82 mW) |
| Slice cells, synthesized and placed | | 35,692; 42,793 | 36,730; 44,108 |
| Slice utilization, placed and finished | 53.1%, 56% | 53.1%, 55.0% | 53.9%, 55.8% |
| Placed instances, top + 8 slices | about 200,000 estimated | 402,778 | 418,689 (65,825 + 8 x 44,108), +4% of the plan |
| Workload over its seed set, RTL | 1,000 and 1,000 per 1,000 cycles, hits at most 9 | seed 1 alone: 1,000, 1,000, 8 | seeds 1 to 40: 1,000 and 1,000 in every seed, all 96,000 hits at 8 cycles |
| Workload over its seed set, routed netlists | the same | seed 1 alone: 1,000, 1,000, 8 | seeds 1 to 40: the same as the RTL |
| Case SP-7, worst hit and tl_rd_ready low at 16/24/40 writes (RTL) | at most 9, none | 20/108/153 cycles, 0/87/251 cycles | 9/9/9 cycles, 0/0/0 cycles |
| Slice mutants, all and control | 85%, 70% | 93.3%, 90% | 90%, 85% |
| Top mutants, all and control | 85%, 70% | 90%, 85% | 90% (27/30), 85% (17/20) |
| Slice coverage, lines and branches | 90% | 100%, 99.2% | 100%, 99.0% |

The release 1.4 column of the workload rows is its own check, which judged seed 1 alone; the
same command with `+seed=33` on release 1.4 gave 942 reads, 944 writes and hits up to 110
cycles while its test passed. On release 1.4's RTL the new seed set fails at seeds 2, 3, 5, 7
and more (`runs/release15_layout.rst`, section 5).

## Targets and measured results

The following table compares each target of the specification with the figure measured in the
release 1.5 candidate's run R7 (commit e24ee79), with release 1.4's run R5 (commit cb13a43)
beside it, unless a row names another run. Rows that R7 did not measure again (hash size)
keep their earlier figure. The runs are described in `runs/README.rst`, `runs/top_runs.rst` and
the records named. Power and IR figures rest on the typical-only view of `fakeram7_128x64` and
are estimates.

| Target | Specification | Release 1.5 candidate (R7) | Release 1.4 (R5) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_13.txt`; R5 `slice_signoff_11.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `runs/top_signoff_8.txt`; R6's failure `top_signoff_7.txt`; R5 `top_signoff_6.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `runs/slice_release_6.txt`, `runs/top_release_5.txt`; R5 `slice_release_5.txt`, `top_release_4.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +47.2 ps setup slack (func, SS) | +51.0 ps setup slack (func, SS) | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +8.0 ps (FF) | +8.0 ps (FF) | slice sign-off |
| Core clock, top | 800 MHz at SS | +62.8 ps setup slack (func, SS) | +46.8 ps setup slack (func, SS) | top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +2.5 ps (FF) | +2.8 ps (FF) | top sign-off |
| Flat timing across the hierarchy | own check | setup +40.3 ps (SS), hold +15.4 ps (SS) and +3.5 ps (FF); shift passes | setup +38.6 ps (SS), hold +15.0 ps (SS) and +3.6 ps (FF); shift passes | `make toplevel-flat-timing`, netlist session |
| Hold buffers in the top | at most half of R2's 14,974 | not counted (no census of R7) | 938 | `make hold-census`; `runs/clock_trees.rst` |
| Slice utilization | 56% finished, 53.1% placed | 55.8% of a 20,644 um2 core; 53.9% placed | 55.0% of a 20,644 um2 core; 53.1% placed | `make slice-check slice-check-finished` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | 149.958 x 146.070 um, 21,904 um2 | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | slice signals M1 to M6; top signals M1 to M7, supply to M9 | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.73 mV), estimate | 0.39% (2.7 mV), estimate | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.36% (9.49 mV) on VDD and 1.32% (9.27 mV) on VSS, estimate; R6 on the old grid 1.77% | 1.33% (9.28 mV) on the worse rail, estimate | top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 47.07 mW, top with its slices 398.91 mW (workload, TT), estimate | slice 46.41 mW, top with its slices 388.48 mW (workload, TT), estimate | sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 96,000 hits of seeds 1 to 40, on the RTL and on the routed netlists | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | `make workload-rtl workload-netlist`, `runs/own_checks_8.txt` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles in every seed of 1 to 40, RTL and routed netlists | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | `runs/workload_top.rst` |
| Withdrawn 256x128 macro | absent everywhere | absent from 353 files of both levels and the kit copy | absent from 351 files of both levels and the kit copy | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 418,689 (65,825 top + 8 x 44,108), +4% of the plan of 402,778 | 402,778 (60,434 top + 8 x 42,793), the measured plan | `make design-instances` |
| Slice cells | about 23,000 estimated | 36,730 synthesized, 44,108 placed | 35,692 synthesized, 42,793 placed | slice sign-off |
| Top cells | about 17,000 estimated | 45,795 synthesized, 65,825 placed | 40,553 synthesized, 60,434 placed | top sign-off |
| Miss-status entries | 8 to 20, 16 planned | 16; every new case passes at 8 and 20 by hand except ordering's chain-wake case below 13; DR-01 passes at 8, 16 and 20 | 16, the fewest that meet every target; DR-01 passes at 8, 16 and 20 within the bound of section 4.10 | 91e0669, `runs/mshr_sweep.rst`; `make bench-entries`, `runs/dr01_stall.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.0%; top 99.9% and 99.3% | slice 100% and 99.2%; top 99.9% and 99.4% | sign-off |
| Mutants | 85% of all, 70% of control | slice 90% and 85%; top 90% and 85% | slice 93.3% and 90%; top 90% and 85% | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | slice 4 chains, top 5 chains through the slices: all shift | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | 0 unknown, RTL and routed netlists of both levels | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | **fails**: one M4 edge one track over (x 345.4 um, y 193.8 um); R6 passed | no overflow in the spine | `make toplevel-dr09`; `runs/top_spine.rst` |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| CI time | 20 minutes | 36 min 15 s for `.ci/run` in a clean clone of 551ee79 with no other run on the machine, every check passing; over the aim | not measured on release 1.4 (see below); the top's mutant lane by hand 24 min 58 s with 6 processes on a loaded machine | `runs/ci_time.rst` |

## Open items

- **The spine route check (DR-09) fails in R7**, so release 1.5 is not tagged although both
  levels sign off. The check routes the placed top at the kit's 0.25 and found one M4 gcell
  edge one track over its capacity, with free tracks, at x 345.4 um, y 193.8 um: the spine's
  top row at the mouth of the north middle channel, beside slice 6 (`runs/own_checks_8.txt`).
  R6 passed on the old grid; the new grid changed the placement. The check's route holds the
  spine's top fifteen gcell rows east of the mouth at capacity on M6 and mostly on M2 and M4,
  so a placement passes or fails by one track. Two changes tried in the working build, cells
  spread round the edge at placement and the M6 straps kept out of the spine's outer rows,
  each left one or two other edges one track over in the same band, and neither was kept
  (`runs/top_spine.rst`, section 9). The layout's own global route (15% and 20% reserve), its
  detailed route (no marker) and the sign-off's routing check pass.
- **The top's static drop** was 1.77% on VDD in R6, at the tl_ pins' input buffers by the west
  edge, where the grid's first VDD straps stood at 8.1 um (M3) and 15 um (M7). Grid G9 adds
  VDD straps at 2.48 um (M3) and 2.0 um (M7), and R7 reads 1.36% (VDD) and 1.32% (VSS), at
  slices' terminals (`runs/top_grid.rst`, section 11).
- CI is over its 20-minute aim: `.ci/run` in a clean clone of 551ee79 passed every check in
  36 min 15 s with no other run on the machine (`runs/ci_time.rst`, section 15). The
  bench's runs take 87 s at the top and 77 s at the slice in the sign-off's simulator, over
  the 40 s that the sign-off command advises, mostly the workload's 40 seeds.
- The top's mutant survivors 2, 7 and 27 of the whole draw and 99, 100 and 107 of the control
  draw are explained by reading the RTL and by runs, not proved
  (`runs/release15_layout.rst`, section 6). The survivor proofs of `tests/cases/survivor_proofs`
  stand for an earlier draw.
- test=ordering's chain-wake case cannot be set up below 13 entries, since a begin now leaves
  two entries free; only DR-01 runs at 8 and 20 in `make bench-entries`, and the other cases
  were run at those counts by hand.
- The victim choice case fixes two delays measured on the RTL (the choice 7 cycles after the
  fill's level-2 response, the LFSR's first step 4 edges after the core reset's release), and
  checks slice 2 only, without pinned ways.
- The flush drain may also wait for walks that are not the flush's (at most the 16 buffered
  walks, the column stages and 7 port places), and FP_INVALIDATE's early end may drop
  candidates on a brief pointer shortage, losing deduplication only.
- The reorder buffer's places of unfilled lines about doubled its cells, and a hit on a line
  not yet filled now takes a fresh line, so fewer duplicates are found.
- SP-8 (two held reads with no free sch_rd cycle) and SP-4 (the top's cell count above the
  specification's ceiling) stay open.
- Earlier items stand: the slice view's 1.1 ps optimism carried as margin, the ECO and flat
  timing reading different extractions, the bound of section 4.10 resting on measurement, and
  the DR-01 runs at 8 and 20 entries in their own configuration.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R7, as R6 and N7) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R7) |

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
