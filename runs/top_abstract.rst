==============================================
Supply pins of the top's and slice's abstracts
==============================================

Chip integration lands its bumps on the top's M9 straps, but the abstract
of run R1 gave no M9 shape on VDD or VSS. Run L1 is the hand-off of commit
6548179 on R1's routed top (layout T7): R1's build was copied into
/var/cache/dtc-build-lef, and ``make toplevel-handoff TOP_THREADS=4``
redid the views alone, since only their script had changed (38 s).

1 Cause
=======

The abstract writer gives a supply pin the shapes of its port in the
database, and not the net's special wiring. The ports of VDD and VSS hold
only the ends of the rails and straps at the die edge, so R1's abstract
had 1,264 shapes on each of M1 and M2, 78 on M6 and 68 on M8 for each
rail, and none on M9. With ``-bloat_occupied_layers`` the writer also
blocks every layer in use over the whole die, M9 included::

    OBS
    ...
    LAYER M9 ;
     RECT  0 -0.023 682.02 341.033 ;

The own check of commit 6548179 reads R1's abstract against R1's DEF and
fails on it::

    FAIL  pins VDD         0 of 68 M9 straps are pin shapes, missing (679.2 9.2 680.8 340.8)
    FAIL  pins VSS         0 of 68 M9 straps are pin shapes, missing (674.2 4.2 675.8 335.8)
    PASS  obstruction      1 M9 obstruction rectangles over none of 0 pin shapes
    PASS  blocked          M9 open over 0 um2 beyond the straps' spacing

2 Fix
=====

Commit 5ca3d7d adds, in the layout session of ``flow/top_views.tcl``,
one port on each supply pin for each M9 strap of its net, before the
abstract is written. That session saves no database. Pins alone would
still lie under the die-wide M9 obstruction, and a trial write showed the
writer's other mode (``-bloat_factor``) gives the straps themselves as the
obstruction, which covers the pins just as well. The session therefore
rewrites the M9 obstruction in the abstract's text as the die less each
strap grown by the spacing that the technology LEF gives a 1.6 um strap
of its length (1.0 um). The result is 341 rectangles. Commit 6548179 adds
the own check ``top-supply-pins`` and its bad case.

The following table gives the abstract before and after.

=============================  ==========================  ==========================
Item                           R1 (34032e5)                L1 (6548179)
=============================  ==========================  ==========================
VDD pin shapes on M9           0                           68
VSS pin shapes on M9           0                           68
M9 obstruction                 1 rectangle over the die    341 rectangles, 1.0 um
                                                           clear of each strap
dtc_top.lef                    471,650 bytes               494,382 bytes
``top-supply-pins``            FAIL (0 of 68, 0 of 68)     PASS
=============================  ==========================  ==========================

L1's check reads::

    PASS  pins VDD         68 of 68 M9 straps are pin shapes
    PASS  pins VSS         68 of 68 M9 straps are pin shapes
    PASS  obstruction      341 M9 obstruction rectangles over none of 136 pin shapes
    PASS  blocked          M9 open over 0 um2 beyond the straps' spacing

The database, the DEF and the GDS of the top are those of R1 (same
sha256), and the hand-off's other twelve views equal R1's byte for byte.
OpenROAD read the new abstract on the kit's technology LEF without a
warning and found 68 M9 shapes on each supply pin and 341 M9 obstruction
rectangles. ``make check-supply-pins-bad`` passed: the abstract without M9
pins failed on both pins, the one with a die-wide obstruction on the
obstruction, the one with a gap in the obstruction on the blocking item,
and a missing abstract ended with 2.

3 Not checked
=============

The sign-off command does not read the top's own abstract (its
configuration names only the slice's), so no sign-off check was run on
L1. No chip-level placement of the block was tried, so bump vias landing
on the ports and a router's access to them were not exercised. The full
``own-checks`` and ``own-checks-bad`` were not run, only the two targets
above.

4 Known weaknesses
==================

- The supply-pin check compares the DEF with the abstract, both written from one database. It
  finds a broken abstract, but not a GDS whose M9 differs from the database.
- The 1.0 um by which the M9 obstruction is cut back is the kit's spacing for a strap of that
  width and length. Other abstracts use one pitch or none, and a chip team may want another
  value.
- The slice's abstract had the same form on M6 until run L2 (section 5).

5 The slice's abstract (L2)
===========================

The slice's abstract of run R2 gives the 27 M6 straps of each rail as pin shapes, but the writer
blocks M6 over the whole slice, pins included::

    LAYER M6 ;
     RECT  0 0 149.958 146.07 ;

Run L2 is the hand-off of commit 272fbb7 on R2's routed slice. R2's build was copied into
/var/cache/dtc-abstract, and ``make THREADS=4 slice-handoff`` redid the views alone (15 s). R2's
slice stages were built at eight threads, so ``-o`` was given for 11_finish.odb and 12_gds.gds,
because the stamps would otherwise have rebuilt the slice from synthesis at four.

5.1 Fix
-------

Commit a1a8fe4 rewrites the M6 obstruction in the layout session of ``flow/views.tcl``, after
the writer. Each M6 supply pin is grown by the spacing that the technology LEF gives a shape of
its width and length. For the 0.288 um straps this is 0.072 um, the M6 value for every width
above 0.032 um, so a landing within a strap keeps its spacing to the obstruction and no wire of
another net fits beside it. Every M6 shape of the routed database (wires, vias, special wiring,
routing blockages and signal pins) that reaches into such a margin stays blocked, and the session
stops if a cell or macro has an M6 shape, which it does not read. The VSS and VDD straps of a
pair are 0.096 um apart, so their margins join into one hole of 145.782 x 0.816 um. No M6 shape
of R2's slice lies inside a margin (the nearest, a VIA56 landing, is 0.073 um from a strap), so
every hole is the whole margin. M7 was never blocked, so a V6 from M7 can land on any pin.

Commit 272fbb7 adds the own check ``slice-supply-pins``. It runs the supply-pin check with
``--shapes``, which reads every M6 shape of the routed DEF and fails where the obstruction leaves
one open outside the pins, or stands within a pin's spacing over anything but such a shape.

The following table gives the abstract before and after.

=============================  ==========================  ==========================
Item                           R2                          L2 (272fbb7)
=============================  ==========================  ==========================
VDD pin shapes on M6           27                          27
VSS pin shapes on M6           27                          27
M6 obstruction                 1 rectangle,                30 rectangles,
                               21,904.365 um2              18,692.496 um2
M6 opened                      0                           3,211.869 um2
dtc_slice.lef                  121,420 bytes               122,689 bytes
``slice-supply-pins``          FAIL                        PASS
=============================  ==========================  ==========================

R2's abstract fails the check::

    FAIL  obstruction      54 overlaps of M6 obstructions with pin shapes, such as (0 0 149.958 146.07) over (2.16 2.913 147.798 3.201)
    FAIL  margin           54 pieces of M6 obstruction within a pin's spacing, such as (2.088 2.841 147.87 3.273) within 0.072 um of (2.16 2.913 147.798 3.201)

L2's passes::

    PASS  pins VDD         27 of 27 M6 straps are pin shapes
    PASS  pins VSS         27 of 27 M6 straps are pin shapes
    PASS  obstruction      30 M6 obstruction rectangles over none of 54 pin shapes
    PASS  margin           M6 obstruction clear of each pin shape by its spacing, but over the layout's own metal
    PASS  shapes           41385 of 42897 M6 shapes lie outside the pins, each under the obstruction
    PASS  blocked          M6 open over 0 um2 beyond the straps' spacing

The 42,897 shapes read from the DEF equal the database's count (14,886 wire segments, 26,499
signal via landings, 54 straps and 1,458 supply via landings). ``make
check-slice-supply-pins-bad`` passed. The small block's abstracts failed on a pin blocked again
(obstruction, margin), a wire left open inside a margin (shapes) and a cut without margin
(margin), and a missing abstract and an unknown via each ended with 2. L2's abstract with the
VDD strap at y = 73.113 um blocked again failed on obstruction and margin. The hand-off's other
twelve views equal R2's byte for byte.

The branch of the session that keeps a shape blocked inside a margin has no such shape in the
slice. It was run once by hand on the database with two M6 routing blockages planted inside
margins, one beyond a strap's east end and one over a strap's edge. Both stayed blocked, in 32
rectangles, and the check passed on that abstract and DEF and failed on L2's abstract against
the same DEF (shapes, 2 of 41,387 open).

5.2 The top on L2's abstract
----------------------------

With R2's top copied in as well, ``make THREADS=4 TOP_THREADS=4 toplevel-place``, with the same ``-o``, redid
top_floorplan to top_place (34 s) and passed. The power grid is unchanged. The special wiring in
top_pdn.def and top_place.def equals R2's, and 3,454 V6 cuts join the top's M7 to the slices'
M6 pins, on all 27 pins of each rail of every slice, as in R2. The rest of the top moved,
however, as the following table gives.

=============================  ==========================  ==========================
Item                           R2                          L2
=============================  ==========================  ==========================
Top pins moved                 reference                   1,425 of 1,492
I/O nets HPWL                  75,112.54 um                76,321.32 um
Placed HPWL (top_place)        1,037,420 um                1,049,115 um
Instances (top_place)          60,354                      59,836
Setup WNS (top_place)          +87.4 ps                    +58.0 ps
Hold WNS (top_place)           +7.2 ps                     +8.0 ps
=============================  ==========================  ==========================

The pin placer reads the slice's obstructions. An abstract with a rectangle over the whole slice
put back on M6 beside the 30, which blocks exactly what R2's did, gave the same pins as L2 byte
for byte. The change therefore follows the number of obstruction rectangles, not the area opened.
A merge of L2 will thus rebuild the top from its floorplan, and the top's layout, hand-off and
sign-off of R2 will no longer apply.

5.3 Not checked
---------------

The top was not run past top_place, so its clock tree, routing, hand-off and sign-off on L2's
abstract were not made. The top's sign-off reads the slice's abstract as the macro's view and was
not run. No chip placed the slice alone, so no router landed on a pin through its hole. The
supply-pin check reads no cell or macro shapes from the DEF, and the own-checks and
own-checks-bad lists were not run whole, only the targets named above and check-supply-pins-bad,
which still passes with the new margin item.
