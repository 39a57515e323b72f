===============================
Slice outline at the RTL freeze
===============================

Runs S5 to S7 of the table of runs, made with ``make slice-handoff THREADS=8``.

1 Measured area
===============

Run S5 laid out the frozen RTL (commit 968177d) on the outline that the floorplan derives from
the netlist's area. The own utilization check of the routed slice gave::

    PASS  utilization    57.3% of a 20181 um2 core (target 56 +- 1.5; ...)

The outline was then fixed at 56% of the same cell and macro area, at the same aspect ratio, on
whole sites and rows: a core of 145.638 x 141.75 um (20,644 um2) and a die of 149.958 x 146.070 um
(21,904 um2). The floorplan now takes the frozen core and still prints the netlist's estimate.

2 Tap under a keep-out strip
============================

Run S6 stopped in legal placement::

    [WARNING DPL-9532] 168 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_1_2_1718.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The half-density strip at the west pins of column B was placed from an assumed row end (the tap
width and two sites from the halo). On the wider core the row's end cell stood at 69.876 um,
inside the strip that ran from 67.072 to 70.072 um. The strips are now drawn after the taps,
from the x of the end cells that really stand at each column's halo.

3 Overflow above the column seam
================================

The same run, once placed, left three gcell edges one track over the adjusted capacity::

    global route: 3 gcell edges over capacity after repair
    violation type: Horizontal congestion   capacity:19 usage:20   bbox = (88.9200, 102.6000) - (89.4900, 103.1700)

All three lie at x = 89 um, from 102.6 to 106.0 um, just above the tops of the back-to-back
columns B and C, where the east-west nets between the LP read path and the FP logic pass the
column seam. Cell density there was not unusual (153 cells in 6 x 8 um against 150 to 212
elsewhere in the strip). A routability-driven global placement changed nothing, since the
placer's own estimate saw no congestion. A 6 x 12 um half-density keep-out over the seam, from
the column tops up, cleared it in run S7.

+--------------------+----------+-----------+----------+--------+
| Run                | Overflow | Route WNS | Hold WNS | DRC    |
+====================+==========+===========+==========+========+
| S5 (netlist area)  | 0        | +45.2 ps  | +7.0 ps  | 0      |
+--------------------+----------+-----------+----------+--------+
| S6 (frozen, old)   | 3        | not run   |          |        |
+--------------------+----------+-----------+----------+--------+
| S7 (frozen, fixed) | 0        | +35.6 ps  | +9.4 ps  | 0      |
+--------------------+----------+-----------+----------+--------+

The slack is 10 ps lower on the larger outline, since the wires are longer. Nothing else was
tried; the whole sign-off of S7 follows in ``signoff.csv``.
