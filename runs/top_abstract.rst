======================================
Supply pins of the top's abstract (L1)
======================================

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
- The slice's abstract has the same form on M6: its 27 supply pins of each rail lie under an M6
  obstruction over the whole slice. The top joins them through its own grid, but a chip that
  places the slice alone would have to cut the obstruction back.
