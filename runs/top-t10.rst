top-t10 and top-t11: the top's leaf groups trimmed at the tree stage, and useful skew on the register copies
===========================================================================================================

Both runs start from top-r11's ``4_1_cts.odb`` (the tree built, before the tree stage's repair),
copied with the tile's views into a build folder of their own and run with ``make do-top-cts``
(4 threads), top-t11 also with ``make do-top-global-route``. Both carry top-t09's scan order
(runs/top-t09.rst). The code is ``flow/top/leaf_trim.tcl``, sourced by ``flow/top/cts_repair.tcl``
before the level balance.

Why the leaf groups
-------------------

``scripts/leaf_groups.tcl`` on top-r11's ``4_cts.odb`` (both corners, the fitted clock wire) lists
the 1,266 drivers of the top's register clock pins with their registers' mean arrival. The
register groups lay 18.6 ps apart at SS and 11.8 ps at FF (5th to 95th percentile of the
registers), and the groups of one gated tree spread as widely: u_pkt_decoder's pending gate
292.8 to 308.4 ps at FF, u_sce_ctrl's settings gate 298.8 to 311.4 ps, their means 3.5 ps apart.
The tree stage's leaf balance (``flow/top/cts.tcl``) adds whole BUFx2 delay buffers of about 20 ps
at SS, on the slow corner alone and on M5's figures, and legalization moves them afterwards.

The trim moves a group without moving a cell. It swaps the threshold flavour of the group's delay
buffers and of its driver and takes delay buffers out, which leaves a gap; the steps are measured
on the design first, on 24 groups each:

=========================================  ==========  ==========
Change to one group (top-t10)              SS          FF
=========================================  ==========  ==========
one delay buffer LVT to RVT                +7.5 ps     +2.4 ps
one delay buffer LVT to SLVT               -4.3 ps     -1.5 ps
one delay buffer taken out                 -18.3 ps    -10.2 ps
driver LVT to RVT                          +5.7 ps     +1.9 ps
driver LVT to SLVT                         -3.2 ps     -1.0 ps
=========================================  ==========  ==========

Swaps and removals change the corners in different proportions, so together they reach a point at
both. A group takes the cheapest choice, the cost being the larger of its SS error and twice its
FF error (``TOP_CTS_TRIM_FF_WEIGHT``), in three passes.

top-t10: every group to the median
----------------------------------

Every group aimed at its clock's median register arrival. The first pass halved the spread and
the next two did not converge (432 and 289 groups changed again for no gain):

=================================  ===============  ===============
Core clock registers, p5 to p95    SS               FF
=================================  ===============  ===============
before the trim                    18.5 ps          11.8 ps
after pass 1                       9.8 ps           6.4 ps
after pass 3                       10.1 ps          6.4 ps
=================================  ===============  ===============

The tree stage then inserted 3,513 hold buffers, against 3,361 on top-t09 (the same scan order
without the trim) and 3,580 on top-r11. A tighter tree does not remove them. The hold analysis
(``scripts/hold_buffers.tcl``, the nominal skew now measured without derates, runs/hold-buffers.rst)
gives the cause. At the endpoints under the margin the nominal skew between launch and capture is
-5.4 to +7.3 ps (median of each class) on top-r11, except the NoC input ports and four endpoints
at a tile's clock pin, while the skew term with the OCV derates is about 45 ps, of which CRPR
returns only the part of the clock path that launch and capture share. Three quarters of the
top's hold buffers sit on scan links and on the register copies of the settings pipeline
(u_pkt_decoder's staged registers into pending, pending into u_sce_ctrl's settings), with 30 to
40 ps of data path. The scan links that take buffers join two leaf groups, which share the clock path
only down to their branch point, and a copy between two gated trees shares it only above the
gates; for the copies, a capture clock that comes earlier than the launch clock removes the
buffers. top-t10 stopped at the tree stage.

top-t11: useful skew on the register copies
-------------------------------------------

Each hop of the settings pipeline copies a register into the next one under its own enable. The
copy's data path is 30 to 40 ps against the 1 ns cycle, so its setup has room for a capture
clock some ps early, and the registers that the earlier tree launches feed logic, not copies. top-t11 trims only the leaf groups under the staged gates (10 ps late at FF)
and under the settings gate (10 ps early), 206 groups, and leaves the rest as the tree stage built
them (``TOP_CTS_TRIM_OFFSETS``, ``TOP_CTS_TRIM_ONLY_OFFSETS`` = 1). The offset at SS is the FF
offset scaled by the ratio of the medians (about 1.74).

===========================================  ===================  ===================
Figure (SS unless named)                     top-r11              top-t11
===========================================  ===================  ===================
hold buffers at the tree stage               3,580                2,082
  u_sce_ctrl                                 936                  34
  u_pkt_decoder                              485                  181
  scan links                                 1,256                935
  requantizers                               117                  143
setup / hold at the end of the tree stage    +72.7 / +9.3 ps      +72.7 / +8.0 ps
skew across both levels, tree stage          50.5 ps (51.9 FF)    57.9 ps (53.6 FF)
hold buffers at global route                 272                  276
setup / hold at the end of global route      +65.5 / +10.0 ps     +84.7 / +9.7 ps
endpoints under the 85 ps setup margin       2                    1
skew across both levels, global route        65.2 ps (45.4 FF)    73.2 ps (44.6 FF)
===========================================  ===================  ===================

Classes from ``scripts/hold_buffers.tcl`` on each ``4_cts.odb`` (``runs/hold-buffers/``). The
hold buffers of the tree stage fall by 1,498 (42%). Setup at global route gains 19.2 ps, since
the worst endpoint of top-r11 (``u_sce_ctrl.active_bias[147]``, +65.5 ps) was a copy that carried
hold buffers; the worst of top-t11 is a clock gate enable in u_pkt_decoder at +84.7 ps. The
requantizers gain 26 buffers: the settings registers now launch earlier into their gated trees
(25 endpoints, 12.5 ps nominal skew). The skew across both levels rises by 8.0 ps at SS at global
route, because the staged registers are now the top's latest at SS (579.2 ps); it stays within
the 100 ps of the specification before extraction, which on top-r10 read the top's trees about
15 ps earlier than global route did (runs/top-t08.rst).

The change is committed for the next build from an empty folder (top-r12); top-t11 itself
stopped at global route.
