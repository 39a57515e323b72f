# Kokshetau-DTC

Kokshetau-DTC is the line-deduplication translation cache of a CXL memory-expansion
controller. It sits between the CXL.mem transaction layer and the DRAM schedulers and maps
each 64-byte host line to a shared storage line named by a 32-bit pointer. Reads are looked
up in a line-pointer cache, writes are folded by a CRC-64 hash into a fingerprint that is
looked up in a fingerprint cache, and misses walk a two-level pointer table in DRAM. The
block takes one read and one write per cycle at 800 MHz on ASAP7 with its new SRAM release.
It has two levels: eight hardened slices (`dtc_slice`, twelve `fakeram7_128x64` each) and
the top (`dtc_top`).

![Routed top with its eight slices](doc/images/top_routed.png)

The slice is signed off: the whole sign-off of the frozen slice ends in SIGNOFF PASS. The top
is **not signed off**, and the design as a whole is not. The open items stand in
`signoff/pending`, each with its figure and cause. The RTL is frozen at commit 968177d; one
later change touched only the slice's assertions and left its netlist byte-identical.

## Targets and measured results

The following table compares each target of the specification with the figure measured so
far. Each figure names the commit of the sources it was measured on and the run that made it.
Runs S7 and T6 are described in `runs/README.rst` and `runs/top_runs.rst`. Power and IR figures rest on the
typical-only view of `fakeram7_128x64` and are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | ee7bda1, `runs/slice_signoff_5.txt` |
| Core clock, slice | 800 MHz at SS, 40 ps setup uncertainty | +44.8 ps setup slack (func, SS) | ee7bda1, slice sign-off |
| Hold, slice | 8 ps uncertainty at SS and FF | +7.2 ps hold slack (FF) | ee7bda1, slice sign-off |
| Slice utilization | 56% | 56.0% of a 20,644 um2 core | ee7bda1, slice sign-off |
| Slice outline | fixed at RTL freeze | 149.958 x 146.070 um, 21,904 um2 | ee7bda1, run S7 |
| Slice layers | M1 to M6 | signals M1 to M6, pins M5 and M6 | ee7bda1, `make slice-layers` |
| SLVT share, slice | at most 35% | 0.0% | ee7bda1, `make slice-vt` |
| Static IR drop, slice | 0.5% share of 2% per rail | 0.39% (2.7 mV), estimate | ee7bda1, slice sign-off |
| Slice cells | about 23,000 | 35,692 synthesized, 44,136 placed | ee7bda1, slice sign-off |
| Top cells | about 17,000 | 40,455 synthesized (the size check passes), 72,021 placed with 13,070 hold buffers | 968177d, `make toplevel-synth`; run T6 |
| Placed instances | about 200,000 | 425,109 (72,021 top + 8 x 44,136) | run T6 and S7, `make design-instances` |
| Read hit latency | at most 9 cycles | 8 cycles (test=workload) | ee7bda1, slice sign-off bench |
| Reads and writes accepted | 1,000 each per 1,000 cycles | 1,000 and 1,000 | ee7bda1, slice sign-off bench |
| Coverage | 90% of lines and branches | 100% and 99.2% (slice) | ee7bda1, slice sign-off |
| Mutants | 85% of all, 70% of control | 93.3% and 90% (slice); 86.7% and 75% (top) | ee7bda1, slice sign-off; 819d940, top sign-off |
| Withdrawn 256x128 macro | absent everywhere | absent from the kit copy, every netlist and database | ee7bda1, `make check-withdrawn` |
| Hash size (DR-10) | reported | 7,135 cells, 6,683 XOR2 equivalents | 968177d, `make hash-count` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass; open: DRC of the grid's M6 to M7 vias, IR drop not computed, equivalence and RTL comparison at the slices' scan inputs, levels (see `signoff/pending`) | 819d940, run T6, `runs/top_signoff_1.txt` |
| Core clock, top | 800 MHz at SS | +6.6 ps setup slack (func, SS) | 819d940, run T6, top sign-off |
| Hold, top | 8 ps uncertainty at SS and FF | +6.3 ps hold slack (FF) | 819d940, run T6, top sign-off |
| Flat timing across the hierarchy | own check | setup +29.4 ps (SS), hold +0.2 ps (SS) and +2.5 ps (FF); shift passes | run T6, `make toplevel-flat-timing` |
| Top outline | 2:1, channels at most 10 um | 682.020 x 341.010 um (232,576 um2), channels 9.882 um | run T6, `make top-outline` |
| Top layers | signals to M7, M8 and M9 power | signals M1 to M7, supply to M9 | run T6, `make top-layers` |
| SLVT share, top | at most 35% | 0.0% | run T6, `make top-vt` |
| Static IR drop, top | 1.5% share of 2% per rail | not measured: the VDD bump points lie off this die's VDD wires | 819d940, run T6, top sign-off |
| Scan | full scan, every chain shifts | slice 4 chains, top 5 chains through the slices: all shift | S7 and T6, `make slice-scan-sim top-scan-sim` |
| Control outputs after reset | none unknown | 0 of 14 (slice), 0 of 12 (top), RTL and routed netlists | `make slice-reset-x top-reset-x` and `-netlist` |

Run T6 of the top was made at four threads before three router commands moved behind the hooks of
`tools/pnr_hooks.tcl`; the slice, rebuilt after that move, came out byte-identical, and the top
was not rebuilt. The top's gate-level simulation failed in the whole run on an assertion of the
slice RTL from a random start state; after the assertion-only change it passes 24 of 24
(`signoff run --only lock,design,gatesim` on run T6).

## Layout

| Level | Picture | Stage |
|---|---|---|
| dtc_slice | [doc/images/dtc_slice_final.png](doc/images/dtc_slice_final.png) | routed and streamed |
| dtc_top | [doc/images/top_routed.png](doc/images/top_routed.png) | routed and streamed (run T6) |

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

## Tests

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage` and
`--only lock,design,bench,mutants` on both levels, the slice flow to its finished layout
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan and scan target check on it, the equivalence
proof of the placed slice netlist against the RTL, `signoff run --early` on both levels, the
withdrawn-macro search, and each own check on a bad input that it must fail on. A run in a
clean clone of commit 9da373d took 31 minutes, over the 20 minutes that CI aims at; the top's
mutant run alone takes about 20.

`make signoff` runs outside CI: it builds both levels to GDS and their hand-off views, runs
the whole sign-off of each level and then every own check (`make own-checks`), which covers
the scan shift simulation of both levels, the reset run from X, the SLVT share, utilization,
layers, the top's outline and channels, the placed-instance count and flat timing across the
hierarchy. It has not yet been run end to end from a clean checkout in one go; each level was
built by make from an empty build folder.
