# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion
controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.2 with its eight slices](doc/images/top_routed.png)

Release 1.2 is commit 0027db4, tagged `release-1.2`. Its `make signoff`, run from a clean
checkout with an empty build folder (run R3, 79 minutes), gives **SIGNOFF PASS** for the slice
(28 checks) and **SIGNOFF PASS** for the top (29 checks), and all 26 own checks pass, with
`signoff/pending` empty. The design is **signed off** at both levels. On the same clone and
build, `signoff run --release` gives SIGNOFF PASS with 29 checks for the slice
(`runs/slice_release_3.txt`) and SIGNOFF PASS with 30 checks for the top (`runs/top_release_2.txt`). The
commits after 0027db4 add the run records, the specification's placed-instance plan and the
README, and the later work of section "Since release 1.2".

Release 1.2 keeps the RTL, both synthesized netlists, the slice's layout and both outlines of
release 1.1, and relaxes no limit. It recovers the top's hold buffers (`runs/top_hold.rst`,
sections 8 to 10):

- the top's scan chains are ordered by clock-tree leaf once the tree is built;
- a recovery stage takes surplus hold buffers out of the routed top;
- the ECO reads the port budgets on extracted wires, and repairs hold below 6 ps at the missing
  ends only, where the 10 ps margin padded every end;
- flat timing reads the top's resolved constraints, and its boundary comparison puts it at most
  0.70 ps worse than the top's own view;
- the slice abstract's M6 supply pins are cut free of the obstruction.

Release 1.1 (commit 0271755, run R2) was the first to sign off at both levels. Release 1.0
(commit 34032e5, run R1) left the top SIGNOFF OPEN on its static IR drop. The RTL was frozen at
commit 968177d. Two later changes are listed in the specification, section 10: the slice's
assertions, which left its netlist byte-identical, and the slices' scan order in the top's RTL,
whose reason was the top's sign-off report.

## Release 1.2 against release 1.1

Both columns come from whole `make signoff` runs from a clean checkout, except the census rows,
which `make hold-census` gives on each run's build (R2's rebuilt at commit 0271755, run C1).

| Figure | Release 1.1 (R2) | Release 1.2 (R3) |
|---|---|---|
| Hold buffers in the finished top (`make hold-census`) | 14,974 | 2,444 (16%) |
| Of those on tl_ and walk_ inputs / scan paths | 4,908 / 8,839 | 2,233 / 4 |
| Top's placed cells | 75,421 | 63,531 |
| Top's cell area (sign-off) | 11,850 um2 | 10,954 um2 |
| Top setup, hold at sign-off | +31.2 ps, +9.7 ps | +42.3 ps, +3.6 ps |
| Flat timing, SS setup and FF hold | +25.7 ps, +11.3 ps (resolved constraints) | +41.2 ps, +6.3 ps |
| Flat timing against the top's own view, hold | 0.62 ps | 0.70 ps |
| Design power at TT, workload (sign-off) | 391.573 mW | 391.584 mW |
| Top's registers on clk, mean clock arrival at SS, late (census) | 821.4 ps | 836.7 ps |
| Slice | S7 | S7, byte for byte; abstract with M6 supply pins cut free |

The design's power is 0.011 mW (0.003%) above R2's recorded 391.573 mW, and within the 391.6 mW
that the hold-recovery goal names: the removed hold buffers switched little, and the clock trees,
registers and macros, which take the power, are unchanged.

## Since release 1.2

Main carries one flow change after release 1.2 that has **not had a whole sign-off**: the top's
routed ECO times hold on OpenROAD's extraction of the recovered top, as sign-off extracts, with
a hold margin of 0.7 ps, the boundary figure, in place of 6 ps (run E1, `runs/top_hold.rst`,
section 12). The router's own extraction reads hold 1.6 to 5.0 ps better than sign-off's at the
ends that sign-off puts under 6 ps (run X1, section 11). On E1's top, sign-off's slack check
alone passes 42 of 42 items, setup +44.6 ps and hold +1.5 ps (`runs/top_slack_e1.txt`), with
2,397 hold buffers; flat timing reads +29.8 ps setup at SS and +4.3 ps hold at FF.

The top's testbench gains a start-bound case and runs its replay-bound case in every slice, and
the proofs of two unobservable mutants join the own checks (`make survivor-proofs`). On the
default draw the top's mutant check catches 90% of all and 85% of control mutants, against 86.7%
and 75% at release 1.2, and the twelve bench runs take about 0.8 s longer (Kokshetau-DTC
verification, section 7.3).

A slice clock tree designed from its floorplan (branch slice-tree, runs S8, S9a and S9c,
`runs/slice_tree.rst` on that branch) brings the slice's register arrival at SS from 365-396 ps
to 222-257 ps, but adds 0.61 mW to each slice at best (47.37 against 46.77 mW), 4.8 mW over the
design. It is not merged, and the top has not been rebuilt on it.

## Targets and measured results

The following table compares each target of the specification with the figure measured in the
release 1.2 run R3 (commit 0027db4), with release 1.1's run R2 (commit 0271755) beside it, unless
a row names another run. The runs are described in `runs/README.rst`, `runs/top_runs.rst` and
the records named. Power and IR figures rest on the typical-only view of `fakeram7_128x64` and
are estimates.

| Target | Specification | Release 1.2 (R3) | Release 1.1 (R2) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_9.txt`; R2 `slice_signoff_7.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `runs/top_signoff_4.txt`; R2 `top_signoff_3.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `runs/slice_release_3.txt`, `runs/top_release_2.txt`; R2 `slice_release_2.txt`, `top_release_1.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +44.8 ps setup slack (func, SS) | +44.8 ps | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +7.2 ps (FF) | +7.2 ps | slice sign-off |
| Core clock, top | 800 MHz at SS | +42.3 ps setup slack (func, SS) | +31.2 ps | top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +3.6 ps (FF) | +9.7 ps | top sign-off |
| Flat timing across the hierarchy | own check | setup +41.2 ps (SS), hold +8.8 ps (SS) and +6.3 ps (FF); shift passes | setup +35.6 ps, hold +20.3 ps (SS) and +9.4 ps (FF), with the constraints of that release | `make toplevel-flat-timing` |
| Hold buffers in the top | at most half of R2's 14,974 | 2,444 | 14,974 | `make hold-census`; `runs/top_hold.rst` |
| Slice utilization | 56% finished, 53.1% placed | 56.0% of a 20,644 um2 core; 53.1% placed | the same | `make slice-check slice-check-finished` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | the same | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | the same | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | the same | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.7 mV), estimate | 0.39% | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.34% VDD (9.35 mV), 1.31% VSS (9.20 mV), estimate | the same; with the slice 1.72% and 1.70% | top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 46.77 mW, top with its slices 391.58 mW (workload, TT), estimate | 46.77 mW and 391.57 mW | sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | the same | `make workload-rtl workload-netlist` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | the same | `runs/workload_top.rst` |
| Withdrawn 256x128 macro | absent everywhere | absent from 350 files of both levels and the kit copy | absent from 347 files | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 416,619 (63,531 top + 8 x 44,136), the measured plan | 428,509 (75,421 top), against the plan of 425,109 then | `make design-instances` |
| Slice cells | about 23,000 estimated | 35,692 synthesized, 44,136 placed | the same | slice sign-off |
| Top cells | about 17,000 estimated | 40,555 synthesized, 63,531 placed | 40,555 and 75,421 | top sign-off |
| Miss-status entries | 8 to 20, 16 planned | 16, the fewest that meet every target | the same | 91e0669, `runs/mshr_sweep.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.2%; top 99.9% and 99.4% | the same | sign-off |
| Mutants | 85% of all, 70% of control | slice 93.3% and 90%; top 86.7% and 75% | the same | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | the same | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | the same | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | the same | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine | the same; none on the die up to 0.32 | `make toplevel-dr09`; `runs/top_spine.rst` |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | the same | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | the pins under an M6 obstruction over the whole slice | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | the same | 968177d, `make hash-count` |
| CI time | 20 minutes | 20 min 46 s for `.ci/run` in a clean clone of f19438f on an idle machine, 46 s over; the top's mutant run takes 20.7 min of it | 18 min 42 s on an idle machine | `runs/ci_time.rst` |

R2's flat timing of this table used the constraints of release 1.1; read with the resolved
constraints of release 1.2, its figures are +25.7 ps setup and +11.3 ps hold at FF
(`runs/top_hold.rst`, section 10).

## Open items

- The slice's Liberty view is 1.1 ps optimistic in setup at two inputs (`runs/slice_views.rst`).
- CI takes 20 min 46 s on an idle machine at release 1.2, 46 s over its 20-minute aim (18 min 42 s
  at release 1.1); the sign-off command's mutant run of the top sets its length.
- The top's clock latency did not come down (mean register arrival 836.7 ps at SS, late, against
  821.4 ps in R2, the slice pins having moved with the new abstract), since the slice
  tree of branch slice-tree costs power and is not merged. The top's tree was not rebuilt on new
  slice views, and the port registers' clock gates were not revisited.
- In release 1.2 the routed ECO's hold margin is 6 ps, not the 0.70 ps boundary figure. Main's
  change of section "Since release 1.2" takes it to 0.7 ps, but has had only sign-off's slack
  check.
- The design's power at TT did not fall with the hold buffers: 391.584 mW against R2's 391.573 mW.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R3, as S7) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R3, as M4) |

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

## Tests

The test command is `make ci`. It runs three lanes side by side: the top's
`signoff run --only lock,design,bench,mutants`; the flow's part; and the other sign-off runs
(`--only lock,design,bench,coverage` at both levels and the slice's mutants). The flow's part
runs the slice flow through placement, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply, the equivalence proof of the
placed slice netlist against the RTL, `signoff run --early` on both levels, the floorplan and
scan target check, the withdrawn-macro search and each own check's bad input. The flow stops at
the placed slice, and the floorplan check holds it to the placed stage's planned utilization of
53.1% (Kokshetau-DTC specification, section 5.1). `make signoff` checks the finished slice
against 56%.
`.ci/run` in a clean clone of commit f19438f passed every check in 20 min 46 s on an idle machine, over the 20 minutes that CI aims at; the top's mutant run alone took 20.7 minutes of it (`runs/ci_time.rst`, section 11).

`make signoff` runs outside CI. It builds both levels to GDS and their hand-off views, runs the
whole sign-off of each level with `--record`, and every own check (`make own-checks`): the scan
shift simulation and the reset run from X of both levels, SLVT share, utilization, layers, the
top's outline and channels, the placed-instance count, flat timing across the hierarchy, the
top's equivalence proof, the macro map, the withdrawn-macro search and the sustained workload on
the RTL and on the routed netlists.
