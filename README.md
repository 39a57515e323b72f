# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion
controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.1 with its eight slices](doc/images/top_routed.png)

Release 1.1 is commit 0271755. Its `make signoff`, run from a clean checkout with an empty
build folder (run R2), gives **SIGNOFF PASS** for the slice (28 checks) and **SIGNOFF PASS** for
the top (29 checks), and all 24 own checks pass, with `signoff/pending` empty. The design is
**signed off** at both levels. On the same clone and build, `signoff run --release` gives
SIGNOFF PASS with 29 checks for the slice and SIGNOFF PASS with 30 checks for the top.

Release 1.0 (commit 34032e5, run R1) left the top SIGNOFF OPEN on its static IR drop (1.69%
against 1.5%) and missed the own spine route check. Release 1.1 keeps the synthesized netlists of
both levels and the slice's layout byte for byte. It changes the top's power grid (M8 and M9 straps every 5 um
for each rail, M3 straps in place of the top's own M5 straps), the global-route margins and the
routed ECO's margins (`runs/top_grid.rst`, `runs/top_spine.rst`, `runs/top_runs.rst`, run T8).

The RTL was frozen at commit 968177d. Two later changes are listed in the specification,
section 10: the slice's assertions, which left its netlist byte-identical, and the slices'
scan order in the top's RTL, whose reason was the top's sign-off report.

## Since release 1.1

The main branch is ahead of release 1.1 and has **not been signed off**. No `make signoff`
has been run on it, and release 1.2 is not tagged. It cuts the top's hold buffers with no RTL
change and no limit relaxed (`runs/top_hold.rst`, sections 8 to 10):

- the top's scan chains are ordered by clock-tree leaf once the tree is built;
- a recovery stage takes surplus hold buffers out of the routed top;
- the ECO reads the port budgets on extracted wires, and repairs hold below 6 ps at the missing
  ends only, where the 10 ps margin padded every end;
- flat timing reads the top's resolved constraints, and its boundary comparison puts it at most
  0.70 ps worse than the top's own view;
- the slice abstract's M6 supply pins are cut free of the obstruction.

The following table gives the figures that were measured on main. They come from run M4 (commit
7f0cdc0, four threads), apart from the sign-off row.

| Figure | Release 1.1 (R2, rebuilt) | Main (M4) |
|---|---|---|
| Hold buffers in the finished top (`make hold-census`) | 14,974 | 2,444 |
| Top cells at finish (DEF, fillers and taps left out) | 75,429 | 63,539 |
| Finish setup, hold (flow's extraction) | +32.6 ps, +11.3 ps | +37.7 ps, +6.3 ps |
| Flat timing, SS setup and FF hold | +25.7 ps, +11.3 ps | +41.2 ps, +6.3 ps |
| Flat timing against the top's own view, hold at the top's endpoints | 0.62 ps | 0.70 ps |
| Sign-off, slice, whole run (not `make signoff`) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks, the same layout (`runs/slice_signoff_8.txt`) |
| Sign-off, top, `--only slack` (not a whole run) | SIGNOFF PASS in R2's whole run: setup +31.2 ps, hold +9.7 ps | slack passes 42 of 42 items: setup +42.3 ps, hold +3.6 ps (`runs/top_slack_m4.txt`) |

A slice clock tree designed from its floorplan (branch slice-tree, run S8, `runs/slice_tree.rst`
on that branch) brings the slice's mean register arrival at SS from 373 ps to 221 ps, but its
sign-off fails the power record (48.15 mW against 46.77 mW, over the 2% tolerance). It is not
merged, and the top has not been rebuilt on it.

## Targets and measured results

The following table compares each target of the specification with the figure measured. Every
figure comes from run R2 (commit 0271755) unless the row names another run. The runs are
described in `runs/README.rst`, `runs/top_runs.rst` and the records named. Power and IR figures
rest on the typical-only view of `fakeram7_128x64` and are estimates.

| Target | Specification | Measured | Run, check |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R2, `runs/slice_signoff_7.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R2, `runs/top_signoff_3.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +44.8 ps setup slack (func, SS) | R2, slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +7.2 ps (FF) | R2, slice sign-off |
| Core clock, top | 800 MHz at SS | +31.2 ps setup slack (func, SS) | R2, top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +9.7 ps (FF) | R2, top sign-off |
| Flat timing across the hierarchy | own check | setup +35.6 ps (SS), hold +20.3 ps (SS) and +9.4 ps (FF); shift passes | R2, `make toplevel-flat-timing` |
| Slice utilization | 56% finished, 53.1% placed | 56.0% of a 20,644 um2 core; 53.1% placed | R2, `make slice-check slice-check-finished` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | R2, slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | R2, `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | R2, `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | R2, `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.7 mV), estimate | R2, slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.34% VDD (9.35 mV), 1.31% VSS (9.20 mV), estimate; with the slice 1.72% and 1.70% | R2, top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 46.8 mW, top with its slices 391.6 mW (workload, TT), estimate | R2, sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | R2, `make workload-rtl workload-netlist` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | R2, `runs/workload_top.rst` |
| Withdrawn 256x128 macro | absent everywhere | absent from 347 files: kit copy, every netlist, database, DEF, GDS, LEF, Liberty, SPEF and SDC of both levels | R2, `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 428,509 (75,421 top + 8 x 44,136), within 5% of the measured plan of 425,109 | R2, `make design-instances` |
| Slice cells | about 23,000 estimated | 35,692 synthesized, 44,136 placed | R2, slice sign-off |
| Top cells | about 17,000 estimated | 40,555 synthesized, 75,421 placed | R2, top sign-off; `runs/top_runs.rst` (T8) |
| Miss-status entries | 8 to 20, 16 planned | 16, the fewest that meet every target | 91e0669, `runs/mshr_sweep.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.2%; top 99.9% and 99.4% | R2, sign-off |
| Mutants | 85% of all, 70% of control | slice 93.3% and 90%; top 86.7% and 75% | R2, sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | R2, sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | R2, `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | R2, `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine; none on the die up to an adjustment of 0.32 | R2, `make toplevel-dr09`; `runs/top_spine.rst` |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | R2, `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes of VDD and VSS, the M6 obstruction 0.072 um clear of each and over all 41,385 other M6 shapes | L2 (272fbb7), `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| CI time | 20 minutes | 18 min 42 s for `.ci/run` in a clean clone of 1e2f3f2 on an idle machine; 20 min 36 s on e8dd912 with other runs beside it; after release 1.1, 21 min 34 s on 75f7b9d and 24 min 26 s on 09c5df3 with sign-off runs beside it, not measured idle | `runs/ci_time.rst` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | R2 clone, `runs/slice_release_2.txt`, `runs/top_release_1.txt` |

## Open items

- The slice's Liberty view is 1.1 ps optimistic in setup at two inputs (`runs/slice_views.rst`).
- CI met its 20-minute aim on an idle machine at release 1.1 (18 min 42 s) but not with other runs beside it
  (20 min 36 s); the top's mutant run sets its length.
- In release 1.1 the slice's abstract gives its M6 supply pins under an M6 obstruction over the
  whole slice. Main cuts them free; that abstract is not in a signed-off release yet.
- Main is not signed off (section "Since release 1.1"). The routed ECO's hold margin is 6 ps,
  set by the router's extraction reading hold up to 4.8 ps better than sign-off's at the ends
  under 10 ps, not by the 0.70 ps boundary figure.
- The top's clock latency is unchanged (registers at about 840 ps at SS), since the slice tree of
  branch slice-tree is not merged. The port registers' clock gates were not revisited.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R2, as S7) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R2, T8) |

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
`.ci/run` in a clean clone of commit e8dd912 passed every check in 20 min 36 s, over the 20 minutes that CI aims at; the top's mutant run alone took 20.6 minutes of it (`runs/ci_time.rst`).

`make signoff` runs outside CI. It builds both levels to GDS and their hand-off views, runs the
whole sign-off of each level with `--record`, and every own check (`make own-checks`): the scan
shift simulation and the reset run from X of both levels, SLVT share, utilization, layers, the
top's outline and channels, the placed-instance count, flat timing across the hierarchy, the
top's equivalence proof, the macro map, the withdrawn-macro search and the sustained workload on
the RTL and on the routed netlists.
