Top placed and clocked on the final RTL and the routed tile
===========================================================

The top was built from synthesis through the clock tree (top-s07, top-p12, top-c01,
``make top-views`` in progress) on the frozen RTL of 312cb5c and the views of tile-r03, on
eight threads. The requantizer's multiply now leaves its first stage in carry-save form, and
the reset chain and ``in_first`` are in.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p11 (RTL bff9313)
     - top-p12 / top-c01 (RTL 312cb5c)
   * - Logic cells at synthesis
     - 45,925
     - 45,756 (10,894 flops)
   * - Core setup at placement, SS
     - -9.1 ps (TNS -26.0, four requantizer endpoints)
     - +85.6 ps
   * - NoC setup at placement, SS
     - +398.1 ps
     - +352.7 ps
   * - Placed cells, utilization of the free area
     - 57,910
     - 55,268, 38.4%
   * - Logic block, channels
     - 92.6 um, 11.57 um
     - 77.7 um, 11.568 um

The tree (``flow/top/cts.tcl``) builds the core clock to the top's registers, hangs the six
RAMs' clock pins on the register tree, and drives each tile's clock pin early by the tile's
own insertion, balanced in rounds by delay buffers ahead of the tile drivers::

    cts: one delay buffer ahead of a tile driver adds 23.7 ps at SS and 12.6 ps at FF
    cts: round 2, u_tile0/core_clk 309.6 ps at SS and 184.1 ps at FF
    cts: round 2, u_tile3/core_clk 303.9 ps at SS and 207.9 ps at FF
    cts: round 2, tile registers -12.9 ps at SS and 15.3 ps at FF from the top's
    slow core_clk registers 9297 insertion_mean_ps 524.8 min_ps 496.9 max_ps 580.4 spread_ps 83.4
    slow noc_clk registers 1597 insertion_mean_ps 194.8 min_ps 187.4 max_ps 207.8 spread_ps 20.5

After the tree setup read -96.5 ps and was repaired to +8.0 ps. Hold repair inserted 12,414
buffers and left -49.9 ps at FF for the global-route stage. Global routing had started when
this record was written; its result, detailed routing, the GDS and the top's sign-off are not
in this commit.
