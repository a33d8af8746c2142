Top global route on the routed tile: the clock tree does not survive repair
==========================================================================

This run took the top (RTL bff9313, views of tile-r02) through the new clock tree and global
route stages (``flow/top/cts.tcl``, ``cts_repair.tcl``, ``global_route.tcl``, four threads).
It was the first global route of the top with a built tree, and it failed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS, SS
     - Hold
   * - Placement
     - 7 min
     - -1.3 ps (two requantizer endpoints)
     - +12.0 ps, ideal clocks
   * - Clock tree and repair
     - 4 + 35 min
     - -52.4 to -34.2 ps (99 requantizer endpoints)
     - 13,771 hold buffers
   * - Global route and repair
     - 64 min
     - -177.6, -81.2, then -577.3 ps (TNS -22,112 ps)
     - +15.0 ps, then -229.3 ps

After the tree the core clock reached the top's registers in 495.7 to 583.0 ps at SS and the
tiles' registers (pin arrival plus the tile's Liberty insertion) in 496.3 to 551.4 ps, 87.3 ps
across both levels (71.3 ps at FF). Global routing itself ended with no overflow on any
layer and 622,956 um of wire. After it the registers spread over 466.7 to 810.3 ps.

Diagnosis. With global-route parasitics the path to ``u_sce_ctrl.active_bias[300]`` shows
two leaf delay buffers (BUFx2) driving 33 and 35 fF at 217 and 234 ps of slew, after
legalization of the 13,771 hold buffers had moved every cell (83,804 um in all, 34.4 um at
most) and spread the delay chains. ``repair_timing`` had also swapped the root delay buffers
and the root buffer to SLVT, so the resizer was editing the tree. The hold buffers come from
the 87 ps of spread plus 5% OCV on about 300 ps of paths that the two ends do not share.

Next run, in this order: ``set_dont_touch`` on every clock cell and net once the tree is
built, delay chains placed legally when they are made, and fewer hold buffers by a smaller
spread at the top's leaves (its own 87 ps is the larger part of the skew across both levels;
the late groups are the input FIFO's read side and the reset synchronizers, about 48 ps
late). Detailed routing was not started. The requantizer endpoints are fixed in the RTL of
312cb5c (top-p12: +85.6 ps at placement).
