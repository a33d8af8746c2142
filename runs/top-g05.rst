Top global route with the tree held, and a tile balance at global route that failed
===================================================================================

top-g05 is the global-route stage of the top on top-c03 (``make top-global-route``, eight
threads, RTL 312cb5c, views of tile-r03). The tree's cells were FIRM and its buffers and nets
dont-touch through repair, and the marks were taken off before antenna repair and
``global_connect``, which skips dont-touch cells (ODB-0383 on the first try of this stage,
which was stopped).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-g04 (earlier RTL, tree not held)
     - top-g05
   * - Overflow after global route
     - 0
     - 0 after 13 extra iterations (M2 32.2%, M3 28.8%, M4 22.2%, M5 11.5%, M6 16.3%, M7 1.2%)
   * - Wire length
     - 622,956 um
     - 535,910 um
   * - Setup / hold on global-route parasitics, before repair
     - -177.6 / +15.0 ps
     - -42.4 / -23.7 ps
   * - Setup / hold after repair
     - -577.3 / -229.3 ps
     - +32.1 / +10.0 ps
   * - Hold buffers added at this stage
     - not recorded
     - 110 (102 endpoints)
   * - Top registers at SS (spread)
     - 466.7 to 810.3 ps
     - 511.0 to 590.7 ps (79.7)
   * - Both levels at SS / FF
     - not recorded
     - 491.6 to 608.8 ps (117.1) / 290.7 to 407.2 ps (116.6)

Holding the tree worked: the registers' spread grew from 50.1 ps at the tree stage to
79.7 ps, not to 344 ps, and timing closed at this stage. The skew across both levels did not:
the tiles' clock pins, balanced within 6 ps at the tree stage, spread by about 64 ps on
global-route parasitics. The tree stage estimates every clock wire as M5, and the trunk that
runs east along the strip to the tiles came out slower than that, so the farthest tile
(``u_tile3``, no delay chain) is now the latest and the nearest (``u_tile0``, eight delay
buffers) the earliest::

    u_tile0/core_clk 312.3 ps at SS and 182.9 ps at FF
    u_tile1/core_clk 342.2 ps at SS and 217.6 ps at FF
    u_tile2/core_clk 360.6 ps at SS and 242.5 ps at FF
    u_tile3/core_clk 376.4 ps at SS and 266.6 ps at FF
    tile registers 21.0 ps at SS and 43.7 ps at FF from the top's

top-g06: tile balance at global route (failed)
----------------------------------------------

A second copy of the stage (in a build folder of its own, from the same tree) set the tile
chains again on global-route parasitics, with the chain step taken from the buffers in place
(20.4 ps at SS, 11.1 ps at FF), each netlist edit inside an incremental global route. It did
not converge. Three buffers ahead of ``u_tile0`` moved its pin by 95 ps rather than 61, since
the new buffers were legalized apart, and a BUFx2 put ahead of the top's own trees, which
drive a large load, overshot, so that after two rounds the tiles' registers stood 227.6 ps
after the top's at SS. The stage then stopped on EST-0104 in ``repair_design``. The code is
not in the flow.

The next attempt should estimate the trunk's nets with the layers that global routing gives
them before the tree stage balances the tiles, use a drive-sized buffer for any delay ahead
of the top's trees, and place chain buffers in a row, as the leaf chains now are. Detailed
routing went on from top-g05 (top-r01).
