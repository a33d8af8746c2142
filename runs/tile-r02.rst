Tile at 52% utilization
=======================

The tile was rebuilt from synthesis to its views with one setting changed (tile-p07 to tile-r02,
``make tile-views``, eight threads). tile-r01 had sized the core for a growth of 1.10 from the scan
netlist to the final database, but its cells grew from 3,014 to 3,743 um2, a factor of 1.24 (the
tree, 4,615 hold buffers and repair), so the final database stood at 56.3% against 52%.
``TILE_GROWTH`` is now 1.24. The floorplan gives::

    floorplan: die 96.282 x 114.480 um, core 95.202 x 113.400 um

The tile RTL is that of bff9313, unchanged by this session's RTL work, which touched only the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r01 (growth 1.10)
     - tile-r02 (growth 1.24)
   * - Die
     - 92.556 x 110.160 um
     - 96.282 x 114.480 um
   * - Utilization, placed / final
     - 50.9% / 56.3%
     - 47.0% / 52.1% (sign-off figure)
   * - Setup at placement (SS, ideal clocks)
     - +161.7 ps
     - +173.3 ps
   * - Hold buffers from the tree stage
     - 4,543 + 72
     - 4,587 + 108
   * - Global route overflow
     - 0
     - 0 (M2 32.8%, M3 42.3%, M4 15.3%, M5 8.1%)
   * - Detailed route
     - 1 h 34 min, 4 threads, 0 violations
     - 44.6 min, 8 threads, 0 violations
   * - Sign-off setup, SS / hold, FF
     - +46.2 / +9.8 ps
     - +43.1 / +7.3 ps
   * - Register insertion at SS
     - 275.9 to 298.7 ps
     - 278.0 to 303.5 ps (spread 25.5 ps)
   * - Static IR drop (limit 1.0%)
     - 0.76%
     - 0.74% VDD, 0.72% VSS
   * - Power, workload, TT
     - 66.7 mW
     - 66.7 mW

The whole of ``make tile-views`` took 68 minutes. The stage margin holds: of the 19,675
endpoints that met 30 ps at global route, none fails after extraction. The script also lists
9,210 endpoints as not found after extraction. They are the scan flops' SE pins, which the
flow's SDC leaves free so that shift paths get hold repair, and which the final report's
functional mode holds by case analysis.

The full sign-off run (tile-so04, ``signoff run signoff/sce_tile.toml --record``) passed every
check but ``design``, which now allows at most 12 bench runs against the 17 that the bench had
at that point. The bench was regrouped into 12 runs and the tile signed off again (tile-so05).

The worst hold path at FF, +7.3 ps, runs from an accumulator product register to a drain
register's scan input. Flat timing of the top can read hold inside a tile a few picoseconds
worse than the tile alone, so this margin is watched in the flat run.
