top-t08: the level balance on a clock wire fitted to extraction, judged at global route
=======================================================================================

top-t07 built the top on the RC table fitted on top-r10 and found the skew across both levels up
from 57.4 to 83.8 ps at global route (runs/top-t07.rst). Its tree stage had put the tiles' registers
2.0 ps after the top's at SS and 22.5 ps after at FF on its own estimate, and the tiles came out
24 ps later than that at global route. The estimate itself was the cause, on both sides of the
balance, as scripts/clock_rc_probe.tcl shows on top-r10's final database, whose clock network is
the one that its tree stage built (runs/clock-rc/top-r10.txt, one session a corner):

=====================================  ===========  ===========  ===========  ===========
Estimate (set_wire_rc -clock)          top's regs   top's regs   tile pins    tile pins
                                       mean, SS     mean, FF     mean, SS     mean, FF
=====================================  ===========  ===========  ===========  ===========
extracted SPEF                         489.8        284.2        263.2        164.9
-layer M5 (the trees' estimate)        515.6        298.3        301.8        193.5
-layer M6 (the trunk's estimate)       468.8        268.9        254.5        156.2
R 0.0155, C 0.148 (trees, fitted)      491.5        283.0        276.6        173.7
R 0.0152, C 0.126 (trunk, fitted)      473.1        273.3        263.0        164.6
=====================================  ===========  ===========  ===========  ===========

R in kohm/um, C in fF/um, times in ps; means over the four tile pins. Run without the SPEF read
first, the trunk's pair read the pins at 264.5 and 166.2 ps, so its error is taken as 1.3 ps. On the platform's figures the top's trees read 25.8 ps late
at SS and the trunk 8.7 ps early, so the balance set the tiles some 34 ps late against the top;
on top-r10 they ended 13.6 ps late at SS and 31.5 ps late at FF after extraction. The trees' clock
wire is mostly M2 to M5 (8.2, 10.8, 10.9 and 7.6 mm of 40.3 mm), yet the estimate needs less R
and C per um than M5's, since it counts the placement's Steiner length; the trunk runs on M6 with
a via stack at each buffer, which adds R. The fitted pairs read the trees within 1.7 ps and the
pins within 1.3 ps at both corners.

top-t08 is top-t07's build folder (same clone, 8 threads) rerun from the tree stage with
``TOP_CLOCK_TREE_RC`` and ``TOP_CLOCK_TRUNK_RC`` (flow/top/top.mk) in the level balance and in the
tree stage's timing repair, and the tile pins of the tree stage's clock report on the trunk's
wire. The tree itself (flow/top/cts.tcl) is unchanged. The balance put the tiles' registers
15.2 ps before the top's at SS and 17.1 ps after at FF, its best for the worse corner, with six
delay buffers ahead of the top's trees (four on top-r10).

===========================================  ==================  ==================  ==================
Figure (SS unless named)                     top-r10 (release)   top-t07             top-t08
===========================================  ==================  ==================  ==================
hold buffers at the tree stage               4,186               3,778               3,580
setup / hold at the end of the tree stage    +72.1 / +8.8 ps     n/a                 +72.7 / +9.3 ps
skew across both levels, tree stage          78.8 ps (97.6 FF)   108.7 ps (115.5 FF) 50.5 ps (51.9 FF)
hold buffers at global route                 272                 306                 272
setup / hold at the end of global route      +85.7 / +9.6 ps     +84.8 / +8.8 ps     +65.5 / +10.0 ps
skew across both levels, global route        57.4 ps (59.2 FF)   83.8 ps (80.2 FF)   65.2 ps (45.4 FF)
===========================================  ==================  ==================  ==================

The tree-stage skew is now the estimate's (top-r10 and top-t07 read theirs on M5). The global
route reads the top's trees about 15 ps later than extraction did on top-r10 (505.1 against 489.8
ps mean at SS) and the tiles about 4 ps later, so the skew of top-t08 at SS should fall after
extraction. Two endpoints are under the global-route setup margin of 85 ps, both in
u_sce_ctrl.active_bias (65.5 and 81.6 ps); on top-r10 setup gained 20 to 45 ps from global route
to extraction. top-t08 stopped at global route: the table and the balance were committed
(542cec3) and built from an empty folder as top-r11.
