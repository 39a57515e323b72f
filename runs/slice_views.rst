====================================
Slice views against flat timing
====================================

Runs V1 and V2 of the slice's hand-off views, on the routed slice of run S7
(``11_finish`` of commit ee7bda1, copied with its stamps, not rebuilt). The
views were written by ``make slice-handoff`` at commit d905f0b and compared
by ``make slice-view-compare``, at three threads.

Liberty views from the netlist and its wires
============================================

The top used to copy the slice's hand-off and write its own slice Liberty
views from the copy's netlist and SPEF, because the hand-off views of that
time were written by a timer that never saw the extracted wires. The
slice's ``flow/views.tcl`` now writes them that way itself: one session
extracts the routed slice and writes the SPEF, the netlists, the abstract and
the views' constraints (functional, no input driver, scan_en free), and one
session a corner reads the netlist, the SPEF and those constraints and
writes the Liberty view. The top reads ``build/dtc_slice/handoff`` directly.

With the header comments taken off, every view is byte-equal to the one the
top was routed on in run T6, so the top's layout inputs are unchanged in
content. Their paths and header lines are new, so the top's stage stamps
change and make will redo the top's layout once; that rerun was not made.
The following table gives the first 16 digits of each sha256 (the full
digests are equal).

================  ================  ================  =====
View              Run T6, top copy  Hand-off, no hdr  Equal
================  ================  ================  =====
dtc_slice_ss.lib  58c1bf8689015af5  58c1bf8689015af5  yes
dtc_slice_ff.lib  b16ccff83a15e443  b16ccff83a15e443  yes
dtc_slice_tt.lib  e4ce1c4d969905a6  e4ce1c4d969905a6  yes
dtc_slice.lef     421cbd4cc34ad6ef  421cbd4cc34ad6ef  yes
dtc_slice.v       9c08ef5ea79229c4  9c08ef5ea79229c4  yes
SPEF (each)       ea1c2a66643713a9  ea1c2a66643713a9  yes
================  ================  ================  =====

Boundary arcs
=============

A harness puts one slice between ideal ports: clk and every input at a
20 ps transition, every output at 4 fF, input and output delays of 0 against
clk, and the top's cell derate of 0.95 and 1.05. The slack through each of
the 373 data inputs and 334 outputs, setup and hold, is taken once through
the Liberty view and once through the netlist with its SPEF, at SS and FF.
The difference is the view's slack less the flat slack, so a positive
figure means the view is optimistic.

In V1 (commit 938f332) the flat side was the harness with the slice's SPEF
read by instance path. The view then looked early by 1.0 to 2.2 ps at every
output and up to 3.0 ps for hold at rq_lookup_key[22]. The paths show the
cause on the flat side: read by instance path, the slice's port nets keep
their capacitance but lose their delay at the boundary::

    harness:  u_slice/output5295/Y  484.10   rs_read_tag[0] (out)  +0.00  484.10
    alone:    output5295/Y          484.25   rs_read_tag[0] (out)  +2.15  486.40
    view:     u_slice/rs_read_tag[0]                                      486.20

In V2 (commit 39e2722) the flat side is the slice linked as the design
itself, which keeps those wires. The following table gives the largest
differences of V2. Three inputs, bit 4 of rq_accepted_entry, rq_compare_entry
and rq_walkword_entry, reach no register in either and are not compared.

======  ======================  ====  ========================  ===========================
Corner  Check                   Pins  Most optimistic (ps)      Most pessimistic (ps)
======  ======================  ====  ========================  ===========================
SS      input setup             370   +1.1 rq_lookup_key[22]    -0.0 rq_lookup_valid
SS      input hold              370   +0.0                      -0.0
SS      clock to output, late   334   +0.0                      -0.5 rs_walk_base[28]
SS      clock to output, early  334   -0.2                      -0.7 rs_walk_base[10]
FF      input setup             370   +1.1 rq_lookup_key[22]    +0.0
FF      input hold              370   +0.0                      -0.0
FF      clock to output, late   334   -0.2                      -0.5 rs_refcnt_dec_ptr[26]
FF      clock to output, early  334   -0.0                      -0.3 rs_refcnt_dec_ptr[27]
======  ======================  ====  ========================  ===========================

The following table sets the two runs side by side, as the largest
optimism of each check over both corners.

======================  ============  ============
Check                   V1 (ps)       V2 (ps)
======================  ============  ============
Input setup             +1.2          +1.1
Input hold              +3.0          +0.0
Clock to output, late   -2.1          +0.0
Clock to output, early  +2.1          -0.0
======================  ============  ============

The constraint arcs carry the slice's own derates, and the delay arcs take
the top's, which is how the top applies them: without any derate, the view
was 21 to 41 ps pessimistic at every input check and unchanged at the
outputs.

Open and not checked
====================

- The view is 1.1 ps optimistic for setup at rq_lookup_key[22] and
  rq_lookup_key[31], at both corners, so ``make slice-view-compare`` fails
  at its 1 ps tolerance. Both pins have 5.6 fF of wire and a 6 fF load. The
  setup value stands at a point of the table (20 ps on both axes), so it is
  no interpolation, and the untyped derates of the views' constraints were
  ruled out. In the session that writes the SS view, with those
  constraints, no uncertainty, a 20 ps transition and an input delay of 0,
  the timer itself gives the flat figure (slack 1,311.97 ps, 3.69 ps of wire
  into hold7620/A), while the written arc gives 1,313.08 ps. The loss is
  therefore inside the model writer, which the project cannot set; the view
  was not corrected. The worst path from rq_lookup_key[22] reaches its
  register at 238 ps at SS, against the 710 ps that the port budget leaves
  inside the slice.
- The top's own flat timing (``make toplevel-flat-timing``) also reads each
  slice's SPEF by instance path, but there the boundary nets have the top's
  wires as well, and their delay is kept: 4.17 ps from _46326_/Y into
  u_slice_0/hold7620/A (6.301 fF of wire, both levels' parts), and 6.09 ps
  from u_slice_0/output5295/Y to rebuffer1345/A, at SS. Whether each part's
  resistance counts in full was not checked. On the hand-off at d905f0b it
  gave run T6's figures again: setup +29.4 ps and hold +0.2 ps at SS, hold
  +2.5 ps at FF, shift passing.
- TT was not compared, and the top was not relaid on the new views. Of the
  top's sign-off only the macros check was run with them, on run T6's
  layout (``signoff run signoff/dtc_top.toml --only macros``): 7 of 7 items
  passed, so the hand-off LEF and Liberty, header comments included, agree
  on pins with the slice's RTL.
- The kit's extraction rules hold one model, so the three SPEF files of
  each level carry the same wires.
