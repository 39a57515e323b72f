======================================
Flat setup from release 1.2 to 1.3
======================================

The top's flat timing (``make toplevel-flat-timing``) read SS setup at +41.2 ps in release 1.2
(run R3, commit 0027db4) and +29.8 ps in release 1.3 (run R4, commit 6042953). The slice is
byte-equal in both releases. Between them the top's routed ECO began to time its repairs on
OpenROAD's extraction of the recovered top with a hold margin of 0.7 ps (run E1, Top hold
buffers, section 12). Run F1 traces the 11.4 ps to its stages.

1 What was run
==============

R4's top and slice build folders were copied and ``make toplevel-flat-timing`` was run on the
copy from a checkout of 6042953. Every stamp of the top and the kit was rewritten first and none
of them changed, so the flat run read R4's own hand-off.

Release 1.2's top was rebuilt from a checkout of 0027db4 with TOP_THREADS=4 (``make
toplevel-handoff``, then ``make toplevel-flat-timing``) on a copy of R4's slice build and kit.
The slice's synthesis stamp does change under release 1.2, because ``rtl/dtc_pkg.sv`` differs
(the define of the miss-status count, default 16 in both). The slice's hand-off views were
therefore given to make as old files (``-o``), so that nothing of the slice was rebuilt. Every
top stage up to the recovery stage came out byte-equal to R4's (``top_drt`` and
``top_recover``, DEF and database), and the two builds part at the ECO.

Each build was then timed again in the same way as in ``flow/top_flat_timing.tcl`` (the script
itself was sourced, so the netlists, SPEFs, constraints and derates are the same). Its setup
paths at SS were reported with ``-format full_clock_expanded`` and the fields slew, capacitance,
fan-out and input pins, as follows: the worst path of clk, the worst path to each endpoint
below, and the path from each startpoint below to its endpoint. Every delay includes the hand-off
constraints' derates (late 1.05 and early 0.95 on cells and wires, and 1.10 and 0.90 on the
memory macro), and the clock uncertainty is 40 ps.

2 The figure that was recorded
==============================

``make toplevel-flat-timing`` times each mode twice. The netlist session times through the
slices' own netlists and SPEF, and the liberty session uses the slices' Liberty views for the
boundary comparison. Both sessions write the same summary and path files, and the liberty
session runs second, so ``func.summary.txt`` and ``func.ss.setup.txt`` hold the liberty view.
Each session's log keeps its own summary. The following table gives both.

=============================  ===============  ===============
SS setup, func (ps)            R3 (rebuilt)     R4
=============================  ===============  ===============
Netlist session (flat)         +35.6            +29.8
Liberty session (summary)      +41.2            +29.8
Top's finish stage (router)    +37.7            +29.8
FF hold, both sessions         +6.3             +4.3
=============================  ===============  ===============

The rebuilt R3 agrees with the records of R3 and M4 (finish +37.7 and +6.3 ps, flat +41.2 and
+6.3 ps). The +41.2 ps of R3 is therefore the liberty view's figure. R3's worst flat path is
inside the slices, at ``u_slice_*/u_mshr.fl_count[4]`` from ``u_mshr.e_state[13][3]``, at
+35.6 ps in every copy. It is the same path with the same slack in R4, where a path of the top
now lies below it. Read on the flat netlists, flat setup therefore fell by 5.8 ps, not by
11.4 ps.

3 The paths
===========

R4's worst path runs from ``u_egress.g_read[2].order[0][1]`` to
``u_egress.u_read_port.out_data[10]``. In R3 the worst path to that endpoint starts at
``g_read[5].order[0][0]`` (+41.6 ps), and that path is the same in R4 to the last digit. The
path from ``g_read[2].order[0][1]`` reads +48.9 ps in R3. The following lines are R3 and R4 on
that path.

::

    R3    1    2.0   31.0   26.0  966.9 v remap40405/Y (NOR2x1_ASAP7_75t_L)
          5    3.8   35.6   24.7  991.7 ^ remap40406/Y (NAND2x2_ASAP7_75t_L)
          4    2.2   20.0   39.3 1273.3 v _48038_/Y (OA22x2_ASAP7_75t_L)
    R4    1    1.0   23.8   19.8  960.6 v remap40405/Y (NOR2x1_ASAP7_75t_L)
          5    3.8   56.9   33.1  993.7 ^ remap40406/Y (NAND2x1_ASAP7_75t_L)
          4    2.2   23.5   52.9 1291.3 v _48038_/Y (OA22x2_ASAP7_75t_R)

The following table gives every stage that moved by 0.5 ps or more. No other stage moved by
more than 0.1 ps. The launch clock (847.1 ps at the startpoint), the capture clock (1,977.2 ps),
the reconvergence credit (34.9 ps) and the setup time (18.7 ps) are the same in both.

=======================  =====================  =====================  ========  ========  =======
Stage                    R3 cell                R4 cell                R3 (ps)   R4 (ps)   Change
=======================  =====================  =====================  ========  ========  =======
remap40405/Y             NOR2x1, L              NOR2x1, L              26.0      19.8      -6.2
remap40406/Y             NAND2x2, L             NAND2x1, L             24.7      33.1      +8.4
_47896_/Y                OA222x2, L             OA222x2, L             50.9      53.2      +2.3
_48038_/Y                OA22x2, L              OA22x2, R              39.3      52.9      +13.6
_48613_/Y                OA33x2, R              OA33x2, R              73.2      74.3      +1.1
Data arrival             .                      .                      1,904.5   1,923.6   +19.1
Slack                    .                      .                      +48.9     +29.8     -19.1
=======================  =====================  =====================  ========  ========  =======

R3's worst path of the liberty view, ``g_read[0].order[0][1]`` to ``out_data[30]``, reads
+41.2 ps in R3 and +39.6 ps in R4. Its clocks are again the same, and the 1.6 ps lie in
``_63235_/Y`` (OR2x2, 43.4 to 44.5 ps, its load 6.2 to 6.8 fF) and ``load_slew32914/Y``
(53.2 to 53.9 ps). One load of ``_63235_`` is ``rebuffer19906``, a BUFx3 in R3 and a BUFx6f
in R4.

4 Cause
=======

The three cells that differ are the whole difference between the two ECOs' cells, outside
their hold buffers. R3's ECO timed the recovered top on the router's extraction, read setup at
+29.8 ps at ``out_data[10]``, below the ECO's setup margin of 40 ps, and repaired it by three
resizes. These were ``remap40406`` NAND2x1 to NAND2x2, ``_48038_`` OA22x2 from R to L, and
``rebuffer19906`` BUFx6f down to BUFx3, to +41.6 ps. The ECO's own log lines follow.

::

    R3  top_eco_before: setup WNS 29.8 ps, TNS 0.0 ps, hold WNS 2.4 ps
        top_eco: setup WNS 41.2 ps, TNS 0.0 ps, hold WNS 6.2 ps
    R4  top_eco_before: setup WNS 43.9 ps, TNS 0.0 ps, hold WNS -1.1 ps
        top_eco: setup WNS 29.8 ps, TNS 0.0 ps, hold WNS 4.3 ps

R4's ECO reads OpenROAD's extraction (``top_recover.spef``), on which the recovered top's worst
setup is +43.9 ps, so the setup repair was skipped and only 14 hold buffers were placed. The
finish stage, the hand-off SPEF and flat timing all read the router's extraction, which puts
the unrepaired path back at +29.8 ps. The cause is thus a routed ECO resize that R4 lacks, and
not a hold buffer, a detour of the route, or a clock arrival. None of R4's 14 hold buffers and
none of its 28 rerouted nets lie on the path.

The same flat session, given the recovered top's netlist and OpenROAD's SPEF, reads the R4
path at +44.3 ps. Against the router's extraction, the launch clock arrives 20.5 ps later, the
capture clock 25.1 ps later, and the data path is 8.9 ps shorter. That session fails its own
checks (FF hold -1.1 ps, and no parasitics on the idle inputs ``apb_paddr[0]`` and
``apb_paddr[1]``), as the recovered top is expected to, and was run only for this reading.
Sign-off's timing of R4 reads this endpoint, from the same startpoint, at +58.7 ps, while its
worst setup is +44.6 ps elsewhere (``tl_wr_data[218]`` to ``u_ingress.u_hash.stage1_sum[1][2]``).

5 Real loss or measurement
==========================

Of the 11.4 ps, 5.6 ps come from the measurement alone. The recorded R3 figure is the liberty
session's, and R3's flat (netlist) worst was +35.6 ps. The remaining 5.8 ps are a real
difference of netlist, because R4 has the slower cells on the path. They appear, however, only
on the router's extraction, which the ECO no longer reads for its decisions. On OpenROAD's
extraction the path keeps +44.3 ps, and on sign-off's it has +58.7 ps, so no sign-off figure
fell (top setup +42.3 ps in R3, +44.6 ps in R4). Flat timing and the ECO now read different
extractions, and a path that one of them reads below the 40 ps margin is not repaired when the
other reads it above.

6 Not checked
=============

- Sign-off's slack check was not run on the rebuilt R3, because other sign-off runs were using
  the machine. Its +42.3 ps and +3.6 ps were therefore not reproduced, and sign-off's reading
  of ``out_data[10]`` in R3 is not known. R3 recorded no hash of its top, so the rebuild was
  compared by its figures alone.
- The slice was not rebuilt under release 1.2, so the byte equality of its synthesis there
  rests on the earlier note of commit ef44b91.
- Only the func mode at SS was traced. The shift mode, the FF corner and hold were not compared
  path by path.
- Whether OpenROAD's extraction or the router's is nearer to sign-off's for setup was read on
  this one path only.
- The flat script's summary and path files were not changed in this run. Each session's own
  figure is in its log (``func.netlist.log`` and ``func.liberty.log``).

7 Release 1.4
=============

The first cause is removed: since commit 38017fd each session of ``make toplevel-flat-timing``
writes its own summary and path files (``func.netlist.summary.txt``, ``func.liberty.summary.txt``
and ``MODE.VIEW.CORNER.CHECK.txt``), and the figures that the README and the records quote are the
netlist session's. The check's verdict was never affected, since each session fails on its own
and make keeps the worst exit code.

The second cause stands. The routed ECO still repairs setup on OpenROAD's extraction below its
40 ps margin, while the finish stage, the hand-off SPEF and flat timing read the router's
extraction, so a path that the router's extraction puts below 40 ps can go unrepaired. It costs
no sign-off figure, which is timed on sign-off's own extraction. In release 1.4 (run R5) the
ECO read +48.3 ps before it and made no setup repair, and the following table gives flat timing
on the netlist session.

=====================================  ===============  ===============  ===============
Flat timing, func (ps)                 R3 (rebuilt)     R4               R5
=====================================  ===============  ===============  ===============
SS setup                               +35.6            +29.8            +38.6
SS hold                                .                +9.8             +15.0
FF hold                                +6.3             +4.3             +3.6
=====================================  ===============  ===============  ===============

R5's worst flat setup path was not traced. Its top is a new layout on new slice views, so it is
not the R4 path made faster.
