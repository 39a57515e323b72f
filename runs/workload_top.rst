===============================
Sustained workload at the top
===============================

The sustained workload (test=workload, seed 1, clk at 1.25 ns) offers one read and one write every
cycle to cached lines of all eight slices and measures a window of 2,400 cycles after warm-up.
The goals are 1,000 reads and 1,000 writes accepted per 1,000 cycles across the slices and every
unheld hit within 9 cycles. ``make workload-rtl`` runs it on the RTL and ``make workload-netlist``
on the release's routed netlists, in the simulator's four-state mode from X without cell timing.
The netlist run reads the routed top of run T6 (``top_finish.v``, 72,021 cells) and the routed
slice of run S7 that the top was built on (``slice/dtc_slice.v``, 44,136 cells, eight instances),
with the kit's cell models, 425,109 cells in all. Both targets were run with ``CHECK_TOP`` at the
T6 build, read in place.

1 Results
=========

The following table gives the figures of each run, as ``checks/workload_NAME.txt`` records them.
The last row is the sign-off command's Verilator build of the same bench at RTL
(``--only lock,design,bench``, folder ``signoff/bench_top``), whose figures were read from its log.

+--------------------------+---------+-------+--------+----------+-----------+---------------------+
| Run                      | Commit  | Reads | Writes | Worst    | Histogram | Run time            |
|                          |         |       |        | hit      |           |                     |
+==========================+=========+=======+========+==========+===========+=====================+
| workload-rtl             | 2199c69 | 1000  | 1000   | 8        | 8: 2,400  | 3.2 s               |
+--------------------------+---------+-------+--------+----------+-----------+---------------------+
| workload-netlist         | 2199c69 | 1000  | 1000   | 8        | 8: 2,400  | 181.7 s, with the   |
|                          |         |       |        |          |           | activity dump       |
+--------------------------+---------+-------+--------+----------+-----------+---------------------+
| workload-netlist         | 2199c69 | 1000  | 1000   | 8        | 8: 2,400  | 6.8 s, without it   |
| (``WORKLOAD_ACTIVITY=``) |         |       |        |          |           |                     |
+--------------------------+---------+-------+--------+----------+-----------+---------------------+
| sign-off bench, RTL      | 40c5457 | 1000  | 1000   | 8        | 8: 2,400  | 54 s, all 12 runs   |
+--------------------------+---------+-------+--------+----------+-----------+---------------------+

Reads and writes are accepted per 1,000 cycles of the window, and the worst hit is the slowest
unheld read hit in cycles from acceptance to its translated read. Every one of the 2,400 unheld
hits of each run took 8 cycles, so the histogram has a single bin, and no read was held. The run
times are wall times of the simulator's build and run at two threads. The same runs at three
threads (commits dce7659 and 51b76b6, with the window-only dump of section 3) gave the same
figures in 2.5 s, 262.7 s and 3.5 s.

2 Slices
========

The following table gives each slice's share of the window in the RTL run. The netlist runs gave
the same rows, line for line, since the simulator draws the same requests from seed 1. A request
is counted for the slice that its line's low three bits select.

+-------+-------+--------+------------------------+-------------------------+-----------+
| Slice | Reads | Writes | Reads per 1,000 cycles | Writes per 1,000 cycles | Worst hit |
+=======+=======+========+========================+=========================+===========+
| 0     | 272   | 289    | 113.3                  | 120.4                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 1     | 334   | 292    | 139.1                  | 121.6                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 2     | 331   | 314    | 137.9                  | 130.8                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 3     | 317   | 305    | 132.0                  | 127.0                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 4     | 281   | 264    | 117.0                  | 110.0                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 5     | 286   | 322    | 119.1                  | 134.1                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 6     | 290   | 312    | 120.8                  | 130.0                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+
| 7     | 289   | 302    | 120.4                  | 125.8                   | 8         |
+-------+-------+--------+------------------------+-------------------------+-----------+

The slices take 110 to 139 requests of each kind per 1,000 cycles, 125 on average. The Verilator
build draws other addresses, and its split was 112.0 to 132.0 reads and 118.7 to 132.5 writes per
1,000 cycles, with every slice's worst hit at 8 cycles.

3 Activity
==========

With ``WORKLOAD_ACTIVITY`` at its default, a module bound into the bench for these runs alone
dumps the whole design under ``dtc_tb.dut`` as VCD from the window's start (3,791.875 ns) to the
end of the run (7,168.3 ns), the last 377 ns being the drain after the window
(``workload_netlist/activity.vcd``, 2.87 GB, commit 2199c69). The dump took the netlist run
from 6.8 s to 182 s.

The file was read outside the sign-off by the static timer (``sta``: the kit's TT Liberty of
both flavours, the slice's TT Liberty view as a block, the routed top netlist of T6, its
hand-off SPEF at TT and its func SDC without the driving-cell lines, then ``read_vcd -scope
dtc_tb/dut`` and ``report_power``), in 467 s. Every one of the top's 265,853 pins was
annotated. A first version of the dump covered the window alone and was switched off outside
it. The timer spreads the toggles over the file's whole span from 0 ns, so it took clk's period
as 2,986 ps instead of 1,250 ps and diluted the activity 2.4 times. The dump now starts with the
window. The following table gives the top's own power from each file, at TT.

+--------------------------------------+------------+---------------+---------+----------+
| Activity                             | Sequential | Combinational | Clock   | Total    |
+======================================+============+===============+=========+==========+
| none (the timer's default)           | 11.8 mW    | 30.9 mW       | 6.0 mW  | 48.7 mW  |
+--------------------------------------+------------+---------------+---------+----------+
| window alone, dump off outside it    | 5.1 mW     | 4.0 mW        | 5.6 mW  | 14.6 mW  |
+--------------------------------------+------------+---------------+---------+----------+
| window to the end of the run         | 6.5 mW     | 9.1 mW        | 5.7 mW  | 21.3 mW  |
+--------------------------------------+------------+---------------+---------+----------+

The eight slices are blocks of the top here, with no power in their Liberty view, so none of
these figures holds their power.

The power check cannot read this file. It takes its activity from its own run of the bench's
workload on the final netlist, over the whole run unless the configuration's ``[power]`` table
names a window (``from_ns`` and ``to_ns``, each a time or a FIGURE that the run prints). Run T6
gave 16.9 mW over 7,178 ns, which includes reset, the preload and the drain, and its macro power
was 0.0 mW: the check notes that the power of dtc_slice is only what its Liberty view and
``power.macro_mw`` state, and the configuration gives no ``macro_mw``, so the eight slices are
left out of that figure. The slice's own sign-off (run S7) gave 46.8 mW a slice. The top's
configuration was not changed.

4 Not checked
=============

- The netlist runs have no cell or wire delays, so they show the cycle behaviour of the routed
  netlists, not their timing, which the sign-off's timing checks hold.
- One seed was run. The workload is uncontended by construction (reads to lines of even sets,
  writes to odd sets), so the 1-cycle margin to the goal says nothing of a contended mix.
- The per-slice figures are counted at the top's ports by address, not at the slices' own ports,
  which the bench does not reach.
- The simulator exits 0 after ``BENCH FAIL``, since the bench reports through ``$display``. The
  targets therefore judge the bench's printed verdict and figures, not the exit status alone.
