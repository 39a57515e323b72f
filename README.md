# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion
controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.4 with its eight slices](doc/images/top_routed.png)

Release 1.4 is commit cb13a43, tagged `release-1.4`. Its `make signoff`, run from a clean
checkout with an empty build folder (run R5, 75 minutes), gives **SIGNOFF PASS** for the slice
(28 checks) and **SIGNOFF PASS** for the top (29 checks), all 27 own checks pass and both runs
of DR-01 at 8 and 20 miss-status entries pass, with `signoff/pending` empty. The design is
**signed off** at both levels. On the same clone and build, `signoff run --release` gives
SIGNOFF PASS with 29 checks for the slice (`runs/slice_release_5.txt`) and SIGNOFF PASS with 30
checks for the top (`runs/top_release_4.txt`). The commits after cb13a43 add the run records and the
README.

Release 1.4 is a clock-tree release on the RTL, testbench, outlines and limits of release 1.3.
The testbench and reference model equal the locked copies, and no limit is relaxed.

- **The slice's tree.** The slice's tree is built of LVT buffers, and each clock gate is moved
  to the centre of the registers that it clocks before the tree is built (runs K1 and K2,
  `runs/clock_trees.rst`). The flops and macros are clocked 213 to 253 ps after the slice's clk
  pin at SS, against 365 to 431 ps. The tree has 5 to 7 levels and 846 buffers, against 7 to 9
  and 1,287, and the slice's power at TT falls from 46.77 to 46.41 mW.
- **The top's tree.** The top's tree is built of LVT buffers on the new slice views. Each
  clock gate of the registers that take the `tl_` and `walk_` inputs is fed by a chain of
  buffers from higher up the tree, kept only where its timed lead lies in 35 to 55 ps (runs K3
  to K7). The top's registers are clocked at a mean of 543.2 ps at SS, against 836.7 ps. The
  finished top carries 938 hold buffers, against 2,397, and the design's power falls from
  391.58 to 388.48 mW.
- **Flat timing.** The drop of flat setup from release 1.2 to 1.3 had two causes (run F1,
  `runs/flat_setup_trace.rst`). First, the flat script's liberty session overwrote the netlist
  session's summary, so R3's recorded +41.2 ps was the Liberty view's figure; the true flat
  figure was +35.6 ps. That is fixed, and each session now writes its own files. Second, R3's
  routed ECO made three setup resizes that R4's ECO, timed on another extraction, did not need.
  Flat setup at SS is +38.6 ps in R5.
- **The slice's view.** The new slice's Liberty view is 1.1 ps optimistic for setup at one
  input, a loss inside the view writer. The top's repairs keep 2 ps of setup in hand for it.
  The routed ECO's hold margin follows flat timing's boundary figure, now 1.98 ps.

Release 1.3 (commit 6042953, run R4) diagnosed DR-01 and answered the top's survivors. Release
1.2 (commit 0027db4, run R3) recovered the top's hold buffers. Release 1.1 (commit 0271755, run
R2) was the first to sign off at both levels. Release 1.0 (commit 34032e5, run R1) left the top
SIGNOFF OPEN on its static IR drop. The RTL was frozen at commit 968177d, and the
specification, section 10, lists the three later changes.

## Release 1.4 against release 1.3

The figures in both columns come from whole `make signoff` runs from a clean checkout. The census
rows come from `make hold-census` on each run's build.

| Figure | Target | Release 1.3 (R4) | Release 1.4 (R5) |
|---|---|---|---|
| Slice insertion at SS, clk pin to every flop and macro clock pin, no derates (census) | at most 260 ps | 365.3 to 430.5 ps | 212.8 to 252.5 ps |
| Slice insertion at FF, flops and macros (census) | | 203.4 to 233.9 ps | 121.7 to 152.5 ps |
| Slice tree: levels above the flops, buffers, gates (census) | | 7 to 9, 1,287, 137 | 5 to 7, 846, 137 |
| Slice power at TT, workload (sign-off) | at most 46.77 mW | 46.77 mW (clock 2.09 mW) | 46.41 mW (clock 1.72 mW) |
| Top registers on clk, mean clock arrival at SS, late (census) | at most 627 ps | 836.7 ps | 543.2 ps |
| Slice clock pins at SS, late (census) | | 411.8 to 447.2 ps | 299.9 to 312.6 ps |
| Hold buffers in the finished top (census) | at most 1,198 | 2,397 | 938 |
| Design power at TT, workload (sign-off) | at most 391.58 mW | 391.58 mW | 388.48 mW |
| Top's clock network at TT (census) | | 5.25 mW | 5.51 mW |
| Top setup, hold at sign-off | met | +44.6 ps, +1.5 ps | +46.8 ps, +2.8 ps |
| Slice setup, hold at sign-off | met | +44.8 ps, +7.2 ps | +51.0 ps, +8.0 ps |
| Flat timing, SS setup, SS and FF hold (netlist session) | met | +29.8 ps, +9.8 ps, +4.3 ps | +38.6 ps, +15.0 ps, +3.6 ps |
| Flat timing against the top's own view, hold | | 0.70 ps | 1.98 ps |
| Port skew at sign-off, top and slice | at most 62.5 ps | 44.9 ps, 18.4 ps | 58.7 ps, 20.8 ps |
| Placed cells, top and slice | | 63,484, 44,136 | 60,434, 42,793 |

The slice's figures of R4 are the census of run B0 on R4's build (`runs/clock_baseline.rst`).
The top's clock network costs 0.26 mW more than R4's, while the design as a whole costs
3.1 mW less.

## Targets and measured results

The following table compares each target of the specification with the figure measured in the
release 1.4 run R5 (commit cb13a43), with release 1.3's run R4 (commit 6042953) beside it, unless
a row names another run. The runs are described in `runs/README.rst`, `runs/top_runs.rst` and
the records named. Power and IR figures rest on the typical-only view of `fakeram7_128x64` and
are estimates.

| Target | Specification | Release 1.4 (R5) | Release 1.3 (R4) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_11.txt`; R4 `slice_signoff_10.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `runs/top_signoff_6.txt`; R4 `top_signoff_5.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `runs/slice_release_5.txt`, `runs/top_release_4.txt`; R4 `slice_release_4.txt`, `top_release_3.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +51.0 ps setup slack (func, SS) | +44.8 ps setup slack (func, SS) | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +8.0 ps (FF) | +7.2 ps (FF) | slice sign-off |
| Core clock, top | 800 MHz at SS | +46.8 ps setup slack (func, SS) | +44.6 ps setup slack (func, SS) | top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +2.8 ps (FF) | +1.5 ps (FF) | top sign-off |
| Flat timing across the hierarchy | own check | setup +38.6 ps (SS), hold +15.0 ps (SS) and +3.6 ps (FF); shift passes | setup +29.8 ps (SS), hold +9.8 ps (SS) and +4.3 ps (FF); shift passes | `make toplevel-flat-timing`, netlist session |
| Hold buffers in the top | at most half of R2's 14,974 | 938 | 2,397 | `make hold-census`; `runs/clock_trees.rst` |
| Slice utilization | 56% finished, 53.1% placed | 55.0% of a 20,644 um2 core; 53.1% placed | 56.0% of a 20,644 um2 core; 53.1% placed | `make slice-check slice-check-finished` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | 149.958 x 146.070 um, 21,904 um2 | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | slice signals M1 to M6; top signals M1 to M7, supply to M9 | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.7 mV), estimate | 0.39% (2.7 mV), estimate | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.33% (9.28 mV) on the worse rail, estimate | 1.34% VDD (9.35 mV), 1.31% VSS (9.20 mV), estimate | top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 46.41 mW, top with its slices 388.48 mW (workload, TT), estimate | slice 46.77 mW, top with its slices 391.58 mW (workload, TT), estimate | sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | `make workload-rtl workload-netlist` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | `runs/workload_top.rst` |
| Withdrawn 256x128 macro | absent everywhere | absent from 351 files of both levels and the kit copy | absent from 351 files of both levels and the kit copy | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 402,778 (60,434 top + 8 x 42,793), the measured plan | 416,572 (63,484 top + 8 x 44,136), -0% of the plan of 416,619 | `make design-instances` |
| Slice cells | about 23,000 estimated | 35,692 synthesized, 42,793 placed | 35,692 synthesized, 44,136 placed | slice sign-off |
| Top cells | about 17,000 estimated | 40,553 synthesized, 60,434 placed | 40,555 synthesized, 63,484 placed | top sign-off |
| Miss-status entries | 8 to 20, 16 planned | 16, the fewest that meet every target; DR-01 passes at 8, 16 and 20 within the bound of section 4.10 | the same | 91e0669, `runs/mshr_sweep.rst`; `make bench-entries`, `runs/dr01_stall.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.2%; top 99.9% and 99.4% | slice 100% and 99.2%; top 99.9% and 99.4% | sign-off |
| Mutants | 85% of all, 70% of control | slice 93.3% and 90%; top 90% and 85% | slice 93.3% and 90%; top 90% and 85% | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | the same | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | slice 4 chains, top 5 chains through the slices: all shift | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | 0 unknown, RTL and routed netlists of both levels | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine | no overflow in the spine | `make toplevel-dr09`; `runs/top_spine.rst` |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | the same | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | the same | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| CI time | 20 minutes | not measured on release 1.4 (see below); the top's mutant lane by hand 24 min 58 s with 6 processes on a loaded machine | 21 min 22 s for `.ci/run` in a clean clone of fc29307 on an idle machine, 1 min 22 s over | `runs/ci_time.rst` |

## Open items

- CI was 21 min 22 s on an idle machine at release 1.3, 1 min 22 s over its 20-minute aim. The
  top's mutant lane now runs `--only lock,mutants`, since the bench lane already runs the top's
  design and bench checks; that saves about 7 s of the lane and 206 s of processor time
  (`runs/ci_time.rst`, section 13). The lane's length is the sign-off command's compile of the
  mutated bench, one process for about 8 minutes, and its mutant runs, neither of which the
  project sets, so the aim stays missed.
  `.ci/run` was not timed on release 1.4, because the machine was not idle before this landing.
- The top's mutant check crashed once in its RTL read (a fault inside the sign-off command's
  reader, `malloc(): unaligned tcache chunk detected`) in a second `make signoff` of release
  1.3. The same script crashed once more in 96 reads by hand, so about one read in fifty fails,
  two crashes in 109 reads in all. The mutant checks of R5 and of the top's release bars did not crash. Every later run is listed in
  `runs/mutants_crash.rst`; a run that crashes counts as failed and is not retried inside make.
- The slice's Liberty view is 1.1 ps optimistic for input setup at `rq_lookup_key[25]`, a loss
  inside the view writer (`make slice-view-compare` fails at its 1 ps tolerance); the top's
  repairs keep 2 ps of setup in hand for it (`runs/clock_trees.rst`, section 4).
- The routed ECO repairs setup on OpenROAD's extraction, while finish, the hand-off SPEF and
  flat timing read the router's, so a path that the router's extraction puts below the ECO's
  40 ps margin can go unrepaired (`runs/flat_setup_trace.rst`). R5's worst flat setup path was
  not traced.
- The tree of branch slice-tree (runs S8, S9a and S9c, +0.61 mW a slice) was not kept on this
  machine, so its power could not be taken apart. Release 1.4's slice power split by cell class
  is in `runs/clock_trees.rst`, section 2. SLVT clock buffers and a tree routed by hand from the
  floorplan were not tried.
- The top's clock network costs 0.26 mW more than R4's; whether the port-register gates' chains
  account for it was not read. The census's own total of the top reads 9% over the sign-off's,
  so only its clock figure of the top is used.
- The runs of DR-01 at 8 and 20 entries stand in a configuration of their own
  (`signoff/dtc_slice_entries.toml`, `make bench-entries`) and not as extra benches of the
  slice's sign-off: the sign-off command's mutant check reads the design without an extra
  bench's defines, and failed with no mutant on (run M1, `runs/dr01_stall.rst`, section 7).
  They are therefore not part of `signoff run --release`.
- The bound of section 4.10 allows 32 cycles per entry for the shared waits, a figure from
  measurement, and leaves out chains of remaps to one line. test=ordering cannot set up some of
  its cases at 8, 10, 12 and 20 entries, since they are written for 16, so only the DR-01 case
  runs at other counts.
- The proofs of mutants 98 and 99 rest on stated assumptions (one data bit of 70 and the credit
  rule; three rules of the miss-status file and the cycles in which the slice reads the LP
  pipe), and the reasons for survivors 2, 6, 23 and 107 come from reading the RTL. The
  start-bound case that catches mutant 27 reads the specification, section 4.4, as binding
  (Kokshetau-DTC verification, sections 6 and 7.3).

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R5, as K2) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R5, as K7) |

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
`.ci/run` in a clean clone of commit fc29307 passed every check in 21 min 22 s on an idle machine,
over the 20 minutes that CI aims at; the top's mutant run alone took 21.3 minutes of it
(`runs/ci_time.rst`, section 12).

`make signoff` runs outside CI. It builds both levels to GDS and their hand-off views, runs the
whole sign-off of each level with `--record`, and every own check (`make own-checks`): the scan
shift simulation and the reset run from X of both levels, SLVT share, utilization, layers, the
top's outline and channels, the placed-instance count, flat timing across the hierarchy, the
top's equivalence proof, the macro map, the withdrawn-macro search, the sustained workload on
the RTL and on the routed netlists and the survivor proofs. It also runs `make bench-entries`.
