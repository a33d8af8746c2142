Top to global route with the new grid, tie cells and a slew limit on the tiles' pins
====================================================================================

top-g12 to top-g14 run the top from its floorplan to global route in a build folder of their own
(``TOP_DIR=build/top_r04``, eight threads), from the same synthesis as top-r03, to judge the
changes for the run after top-r03. None of them was detail-routed.

top-g12 (flow acf8318)
----------------------

The grid of top-p14 (M8 pairs every 3.334 um, 2.0 um M9 every 10 um), one tie cell for each load,
``test_mode``'s net repaired, and a 25% slew and capacitance margin at global route. Placement
inserted 40 tie-high and 7 tie-low cells, and repair found 22 slew violations (the ``test_mode``
net among them) where top-g11 had none to repair.

.. list-table::
   :header-rows: 1

   * - Global route
     - top-g11 (flow b839bf2)
     - top-g12
   * - Extra iterations, overflow
     - 16, none
     - 24, none
   * - Setup / hold after repair
     - +30.5 / +9.5 ps
     - +31.7 / +10.0 ps
   * - Tile clock pins at SS
     - 309.4 / 333.7 / 352.5 / 345.4 ps
     - 311.1 / 343.6 / 395.7 / 432.3 ps
   * - Both levels (flow's report)
     - 119.6 ps SS, 92.5 ps FF
     - 174.2 ps SS, 165.8 ps FF

The trunk to ``u_tile2`` and ``u_tile3`` took longer detours than in top-g11, so the skew grew.
A timing session on the global-route database with a 320 ps transition limit for the whole design
(the kit's own limit) found 298 pins over it, most of them tile inputs, which the tile's timing
view leaves without a limit::

    u_tile3/act_col[5]      320.00 2034.57 -1714.57 (VIOLATED)
    u_tile2/act_col[5]      320.00 1930.84 -1610.84 (VIOLATED)
    u_tile3/test_mode       320.00 1777.03 -1457.03 (VIOLATED)

This also explains the slack miss of top-so06 and top-so09: the scan input nets into ``u_tile3``
end at 0.417 and 0.757 ns after extraction, with no repair ever seeing them. Commit 716be5d sets
``set_max_transition 320 [current_design]`` in the top's SDC for both modes.

top-g13 (flow 3d4c05b)
----------------------

With the transition limit, setup after placement rose from +85.6 to +103.6 ps, and the tree stage
gave setup +53.1 / hold +8.6 ps with 3,371 hold buffers (top-g11: +45.7 / +9.2 ps, 3,705). Global
route then overflowed after 50 extra iterations and the stage stopped, as it should::

    M4              591882        142801           24.13%             1 /  0 /  1
    M6              851103        119925           14.09%             2 /  0 / 16
    M7             1293424         27807            2.15%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

The congested cells lie on M6 over ``u_tile0`` (x 160 to 260 um), where every net to the three
east tiles crosses, under the stacks of the new M8 pairs.

top-g14 (top-g13 with the M6 adjustment at 0.1)
-----------------------------------------------

Since the stacks already take M6 tracks over the tiles, the global router's 25% reserve on M6 was
lowered to 10% (``TOP_ROUTE_ADJUSTMENTS``, M6 at 0.1). Overflow grew to 283 (265 on M6), again over
``u_tile0``. The setting stays at 0.25.

Open
----

The flow of these runs (acf8318 to 3d4c05b) was backed out of main (40fe717), so that main keeps
the flow that built top-r03. The grid of top-p14 and the slew limit do not yet route together. What is left is to find what
fills M6 over ``u_tile0`` (the trunk, the new repeaters, or the pairs' stacks, whose 0.5 um gap may
be of no use to the router), with the congestion map of top-g13, before the next run.
