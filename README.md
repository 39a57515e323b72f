# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion
controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top of release 1.3 with its eight slices](doc/images/top_routed.png)

Release 1.3 is commit 6042953, tagged `release-1.3`. Its `make signoff`, run from a clean
checkout with an empty build folder (run R4, 70 minutes), gives **SIGNOFF PASS** for the slice
(28 checks) and **SIGNOFF PASS** for the top (29 checks), all 27 own checks pass and both
runs of DR-01 at 8 and 20 miss-status entries pass, with `signoff/pending` empty. The design is
**signed off** at both levels. On the same clone and build, `signoff run --release` gives
SIGNOFF PASS with 29 checks for the slice (`runs/slice_release_4.txt`) and SIGNOFF PASS with
30 checks for the top (`runs/top_release_3.txt`). The commits after 6042953 add the run
records and the README.

Release 1.3 is a verification release on the design of release 1.2. Its RTL gives the same
slice netlist, byte for byte, and R4 rebuilt release 1.2's slice and the top of run P1 byte for
byte. Both outlines and every target stay as they were, and no limit is relaxed.

- **DR-01 diagnosed.** The stall that the entry sweep saw at 8 and 10 entries ends late, not
  never (runs D1 and D2, `runs/dr01_stall.rst`). With the bound lifted, every write completes
  at every count from 8 to 20. The unsent writes wait under the begin rule of the
  specification, section 4.1, for entries that all wait for walk words. The specification,
  section 4.10, now derives a forward-progress bound from the entry count, the walk latency
  and the traffic, and the bench's DR-01 case waits for it (7,824 cycles at 16 entries where
  it waited 5,000). `make bench-entries` runs the case at 8 and 20 entries through the
  sign-off command, in `make ci` and `make signoff`.
- **No design fault, so no functional ECO.** Nothing in the diagnosis pointed at the RTL, so
  release 1.3 carries no patch in eco/ and no ECO stage. The only RTL change lets the bench set
  the entry count by define.
- **The top's survivors answered.** Mutants 96 and 105 fail new or widened cases (the
  start-bound case, and the replay-bound case in every slice), and 98 and 99 are shown
  unobservable at their units' ports by proofs with stated assumptions (`make
  survivor-proofs`, now an own check). On the same draw the top's mutant check catches 90% of
  all and 85% of control mutants, against 86.7% and 75% (Kokshetau-DTC verification,
  section 7.3).
- **The routed ECO's hold margin is 0.7 ps.** The top's routed ECO times hold on OpenROAD's
  extraction of the recovered top, as sign-off extracts, with the boundary figure of 0.7 ps as
  its margin in place of 6 ps (run E1, `runs/top_hold.rst`, section 12). The finished top has
  2,397 hold buffers against 2,444. Its first whole sign-off, run P1 on main before the
  release, ended SIGNOFF PASS (`runs/top_signoff_p1.txt`).

Release 1.2 (commit 0027db4, run R3) recovered the top's hold buffers. Release 1.1 (commit
0271755, run R2) was the first to sign off at both levels. Release 1.0 (commit 34032e5, run
R1) left the top SIGNOFF OPEN on its static IR drop. The RTL was frozen at commit 968177d, and
the specification, section 10, lists the three later changes.

## Release 1.3 against release 1.2

Both columns come from whole `make signoff` runs from a clean checkout, and the census rows from
`make hold-census` on each run's build.

| Figure | Release 1.2 (R3) | Release 1.3 (R4) |
|---|---|---|
| Hold buffers in the finished top (`make hold-census`) | 2,444 | 2,397 |
| Top's placed cells | 63,531 | 63,484 |
| Top's cell area (sign-off) | 10,954 um2 | 10,950 um2 |
| Top setup, hold at sign-off | +42.3 ps, +3.6 ps | +44.6 ps, +1.5 ps |
| Flat timing, SS setup, SS and FF hold | +41.2 ps, +8.8 ps, +6.3 ps | +29.8 ps, +9.8 ps, +4.3 ps |
| Flat timing against the top's own view, hold | 0.70 ps | 0.70 ps |
| Design power at TT, workload (sign-off) | 391.584 mW | 391.582 mW |
| Top's registers on clk, mean clock arrival at SS, late (census) | 836.7 ps | 836.7 ps |
| Top mutants, all and control (same draw) | 86.7%, 75% | 90%, 85% |
| DR-01 case | 16 entries, 5,000-cycle bound | 8, 16 and 20 entries, bound of section 4.10 |
| Slice | S7 | S7, byte for byte |

Flat setup at SS is 11.4 ps lower than R3's, as run E1 read it before the release, while the
top's own setup at sign-off rose. The worst flat path ends at
u_egress.u_read_port.out_data[10]. Why it moved from R3 was not traced.

## Targets and measured results

The following table compares each target of the specification with the figure measured in the
release 1.3 run R4 (commit 6042953), with release 1.2's run R3 (commit 0027db4) beside it, unless
a row names another run. The runs are described in `runs/README.rst`, `runs/top_runs.rst` and
the records named. Power and IR figures rest on the typical-only view of `fakeram7_128x64` and
are estimates.

| Target | Specification | Release 1.3 (R4) | Release 1.2 (R3) | Record, check |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `runs/slice_signoff_10.txt`; R3 `slice_signoff_9.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | `runs/top_signoff_5.txt`; R3 `top_signoff_4.txt` |
| Release bars | `signoff run --release` | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | slice SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks | `runs/slice_release_4.txt`, `runs/top_release_3.txt`; R3 `slice_release_3.txt`, `top_release_2.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +44.8 ps setup slack (func, SS) | +44.8 ps setup slack (func, SS) | slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +7.2 ps (FF) | +7.2 ps (FF) | slice sign-off |
| Core clock, top | 800 MHz at SS | +44.6 ps setup slack (func, SS) | +42.3 ps setup slack (func, SS) | top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +1.5 ps (FF) | +3.6 ps (FF) | top sign-off |
| Flat timing across the hierarchy | own check | setup +29.8 ps (SS), hold +9.8 ps (SS) and +4.3 ps (FF); shift passes | setup +41.2 ps (SS), hold +8.8 ps (SS) and +6.3 ps (FF); shift passes | `make toplevel-flat-timing` |
| Hold buffers in the top | at most half of R2's 14,974 | 2,397 | 2,444 | `make hold-census`; `runs/top_hold.rst` |
| Slice utilization | 56% finished, 53.1% placed | 56.0% of a 20,644 um2 core; 53.1% placed | 56.0% of a 20,644 um2 core; 53.1% placed | `make slice-check slice-check-finished` |
| Slice outline | fixed at RTL freeze, at most 21,905 um2 | 149.958 x 146.070 um, 21,904 um2 | 149.958 x 146.070 um, 21,904 um2 | slice sign-off |
| Top outline | 2:1, channels at most 10 um, at most 232,577 um2 | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | `make top-outline` |
| Layers | slices M1 to M6, top to M7, M8 and M9 power | slice signals M1 to M6; top signals M1 to M7, supply to M9 | slice signals M1 to M6; top signals M1 to M7, supply to M9 | `make slice-layers top-layers` |
| SLVT share | at most 35% at each level | 0.0% and 0.0% | 0.0% and 0.0% | `make slice-vt top-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.7 mV), estimate | 0.39% (2.7 mV), estimate | slice sign-off |
| Static IR drop, top | 1.5% share of 2% per rail | 1.34% VDD (9.35 mV), 1.31% VSS (9.20 mV), estimate | 1.34% VDD (9.35 mV), 1.31% VSS (9.20 mV), estimate | top sign-off; `runs/top_grid.rst` |
| Power | reported | slice 46.77 mW, top with its slices 391.58 mW (workload, TT), estimate | slice 46.77 mW, top with its slices 391.58 mW (workload, TT), estimate | sign-off |
| Read hit latency | at most 9 cycles | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | 8 cycles for all 2,400 hits of the window, on the RTL and on the routed netlists | `make workload-rtl workload-netlist` |
| Reads and writes accepted | 1 each per cycle | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | 1,000 and 1,000 per 1,000 cycles, 110 to 139 per slice | `runs/workload_top.rst` |
| Withdrawn 256x128 macro | absent everywhere | absent from 351 files of both levels and the kit copy | absent from 350 files of both levels and the kit copy | `make withdrawn-shape` |
| Placed instances | about 200,000 estimated | 416,572 (63,484 top + 8 x 44,136), -0% of the plan of 416,619 | 416,619 (63,531 top + 8 x 44,136), the measured plan | `make design-instances` |
| Slice cells | about 23,000 estimated | 35,692 synthesized, 44,136 placed | 35,692 synthesized, 44,136 placed | slice sign-off |
| Top cells | about 17,000 estimated | 40,555 synthesized, 63,484 placed | 40,555 synthesized, 63,531 placed | top sign-off |
| Miss-status entries | 8 to 20, 16 planned | 16, the fewest that meet every target; DR-01 passes at 8, 16 and 20 within the bound of section 4.10 | 16, the fewest that meet every target | 91e0669, `runs/mshr_sweep.rst`; `make bench-entries`, `runs/dr01_stall.rst` |
| Coverage | 90% of lines and branches | slice 100% and 99.2%; top 99.9% and 99.4% | slice 100% and 99.2%; top 99.9% and 99.4% | sign-off |
| Mutants | 85% of all, 70% of control | slice 93.3% and 90%; top 90% and 85% | slice 93.3% and 90%; top 86.7% and 75% | sign-off |
| Equivalence | netlists equal to the RTL | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | equiv and rtl pass at both levels; the routed top proved equal to the RTL with scan_en low | sign-off; `make top-equiv` |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | slice 4 chains, top 5 chains through the slices: all shift | `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 unknown, RTL and routed netlists of both levels | 0 unknown, RTL and routed netlists of both levels | `make slice-reset-x top-reset-x` and `-netlist` |
| Spine routing (DR-09) | own check at the kit's 0.25 | no overflow in the spine | no overflow in the spine | `make toplevel-dr09`; `runs/top_spine.rst` |
| Top abstract | bumps land from the abstract | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | 271 M9 strap pin shapes of VDD and VSS, none under the obstruction | `make top-supply-pins` |
| Slice abstract | supply pins reachable | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | 54 M6 strap pin shapes, the M6 obstruction 0.072 um clear of each | `make slice-supply-pins`; `runs/top_abstract.rst` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| CI time | 20 minutes | 21 min 22 s for `.ci/run` in a clean clone of fc29307 on an idle machine, 1 min 22 s over; the top's mutant run takes 21.3 min of it | 20 min 46 s for `.ci/run` in a clean clone of f19438f on an idle machine, 46 s over; the top's mutant run takes 20.7 min of it | `runs/ci_time.rst` |

## Open items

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
- Flat setup at SS fell from +41.2 to +29.8 ps with the routed ECO on OpenROAD's extraction, and
  the path was not traced.
- The slice's Liberty view is 1.1 ps optimistic in setup at two inputs (`runs/slice_views.rst`).
- CI takes 21 min 22 s on an idle machine at release 1.3, 1 min 22 s over its 20-minute aim (20 min
  46 s at release 1.2). The sign-off command's mutant run of the top sets its length, and the new
  cases for its survivors lengthened it.
- The top's clock latency did not come down (mean register arrival 836.7 ps at SS, late). A
  slice clock tree designed from its floorplan (branch slice-tree, runs S8, S9a and S9c) brings
  the slice's register arrival at SS from 365-396 ps to 222-257 ps but adds 0.61 mW to each
  slice (4.8 mW over the design), so it is not merged. The top's tree was not rebuilt on new
  slice views, and the port registers' clock gates were not revisited.

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed (R4, as S7) |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (R4, as P1) |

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
