top-t07: the top on an RC table fitted on top-r10, judged at global route
==========================================================================

The top's RC table misses 5% on M2, M3, M5 and M6 on the release build (top-r10), and top-r10 is
the first route on which all six layers can be measured (runs/release-1.0.rst). top-t07 builds the
top on that route's fit alone, to see how the stages move before a table is committed.

The build ran in a separate clone of a8ff54e whose only change was
``make rc-fit RC_FIT_TOP=runs/rc-c05/top-r10.csv``, which wrote ``flow/tech/rc_fit_top.tcl``
(the tile's file came out unchanged). It was ``make -k -j3 top-views rc-top flat-timing
stage-margin-top NUM_CORES=8`` from an empty build folder, at a lower priority than the release
runs beside it.

============  ==========  ==========  =========================
Layer         C before    C fitted    change
              (fF/um)     (fF/um)
============  ==========  ==========  =========================
M2            0.184538    0.150429    -18.5%
M3            0.161539    0.172675    +6.9%
M4            0.187910    0.191683    +2.0%
M5            0.170359    0.184727    +8.4%
M6            0.126493    0.143630    +13.5%
M7            0.182596    0.191218    +4.7%
============  ==========  ==========  =========================

===========================================  ==================  ==================
Figure (SS unless named)                     top-r10 (release)   top-t07
===========================================  ==================  ==================
hold buffers at the tree stage               4,186               3,778
skew across both levels, tree stage          78.8 ps             108.7 ps
tile registers, tree stage                   515.1 to 577.4 ps   538.7 to 607.3 ps
hold buffers at global route                 272                 306
setup / hold at the end of global route      +85.7 / +9.6 ps     +84.8 / +8.8 ps
skew across both levels, global route        57.4 ps (59.2 FF)   83.8 ps (80.2 FF)
===========================================  ==================  ==================

Setup and hold at global route hardly move. The clock does: the tile trunk runs on M6, whose C
rose by 13.5%, and the tiles' registers arrive about 25 ps later against the top's own, which the
level balance does not take back. On top-r10, flat timing read 74.7 ps of skew after extraction
against 57.4 ps at global route, so a similar rise would bring top-t07 close to the limit of
100 ps. A committed fit therefore needs the tile trunk balanced on the new M6 figure as well.

Detailed routing had not finished when the session's time ran out, so the route, the ECO stage,
the RC check on the new table and flat timing were not reached. The table is not committed.
