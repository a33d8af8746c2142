Top to global route with the next run's grid, taps and scan reorder
===================================================================

top-g11 runs ``make top-global-route`` in a build folder of its own (``TOP_DIR=build/top_r03``,
eight threads, flow b839bf2) to judge the changes committed for the top's next run at global
route: M8 straps as three 0.6 um lines (top-p13), the tile's tap type, and a scan reorder that
keeps the port buffers. Synthesis, placement and the tree were rebuilt from the same RTL and
tile views as top-r02.

Checks on its databases (scripts run by hand on the databases, not sign-off):

- Floorplan: 5,940 M6 pads, none over 0.640 um (all 0.600); 47,520 V7 cuts, none without 11 nm
  of M7 on two opposite sides; 24 cuts per crossing on V5, V6 and V7. Taps are 7,110
  ``TAPCELL_ASAP7_75t_L``.
- Tree stage: every scan port meets only buffers (0 ports on other cells); before, three
  outputs met flops directly.

The tree stage gave top-c04's figures (setup +45.65 ps, hold +9.15 ps, 3,705 hold buffers
against 3,706). Global route::

    [INFO GRT-0101] Running extra iterations to remove overflow.   (16 extra iterations)
    M6              861103        133259           15.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 543935 um
    slow core_clk registers 9297 insertion_mean_ps 534.7 min_ps 511.2 max_ps 608.3 spread_ps 97.1
    slow core_clk both_levels min_ps 488.7 max_ps 608.3 skew_ps 119.6 tile_registers 488.7 to 584.8
    worst slack max 30.53
    worst slack min 9.49

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-g07 (top-r02)
     - top-g11
   * - Overflow after extra iterations
     - 0 (13 iterations)
     - 0 (16 iterations)
   * - Setup / hold after repair
     - +30.8 / +9.6 ps
     - +30.5 / +9.5 ps
   * - Tile clock pins at SS
     - 300.0 to 313.1 ps
     - 309.4 to 352.5 ps
   * - Top registers at SS
     - 511.1 to 599.7 ps (88.6)
     - 511.2 to 608.3 ps (97.1)
   * - Both levels (flow's report)
     - 120.4 ps SS, 70.0 ps FF
     - 119.6 ps SS, 92.5 ps FF

The grid change costs no overflow and no slack. The trunk took its detours again (the tile pins
spread 43 ps), as top-g10 found for any change of netlist, so the skew stays the open item.
Detailed routing was not started.
