Top placed on the routed tile's views
=====================================

``make top-place TOP_TILE_PREREQ=`` on RTL bff9313, with the views that the tile flow wrote
from its routed database (tile-r01, 92.556 x 110.16 um) and the flow without the fence of
top-p09. The prerequisite was left empty so that the tile flow did not run again. Timing is at
SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p08 (placed tile's views)
     - top-p11 (routed tile's views)
   * - Die, logic block, channels (um)
     - 594.0 x 118.8, 92.6, 11.57
     - 594.0 x 118.8, 92.6, 11.57
   * - Placed cells, cell area
     - 58,000, 8,023 um2
     - 57,910, 8,017 um2
   * - core_clk WNS / TNS (ps)
     - -6.8 / -6.8
     - -9.1 / -26.0
   * - Failing endpoints
     - 1
     - 4
   * - noc_clk WNS (ps)
     - +401.2
     - +398.1
   * - SLVT share
     - 8.1%
     - 8.2%

All four failing endpoints are product bits of the requantizers of tiles 2 and 3::

    Startpoint: g_requant[2].u_requant.biased_multiplier[1]$_DFF_P_
    Endpoint: g_requant[2].u_requant.product_low[40]$_DFF_P_
                              -9.1   slack (VIOLATED)

This is the 33 x 8 multiply of top-p01, within the 50 ps allowed at placement. The widest gap
between macros, and to the die edge, is 12.0 um. ``signoff run signoff/sce_top.toml --early``
on this database ended in SIGNOFF PARTIAL, with lock, placement, constrained, exceptions and
sdc passed::

    PASS  constrained  19 of 19 items passed, 112 s
    PASS  exceptions   3 of 3 items passed, 112 s
    PASS  sdc          21 of 21 items passed, 113 s

Not checked
-----------

- Clock tree, hold repair, routing and IR drop of the top.
