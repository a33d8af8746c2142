rc-c02: one RC table for both levels
====================================

The RC table of rc-c01 was fitted on the routed tile alone and carried the
platform's values on M6 and M7. On top-r04 it read 0.917 of OpenRCX's
capacitance on M2, 0.941 on M4, 1.365 on M6 and 0.830 on M7, while the tile
stayed within 3% on M2 to M5. The top's estimate before routing was therefore
late on every M6 wire, the clock trunk among them (``u_tile3/core_clk`` at
347.6 ps at global route and 306.8 ps extracted, at SS).

We added ``--fit-csv`` to ``scripts/rc_correlation.py``, which writes each
measured layer's ratio and fitted R and C, and wrote ``flow/tech/rc_fit.py``,
which merges the levels into one value a layer by the geometric mean of their
fitted values. ``make rc-fit`` runs both and writes ``flow/tech/rc_fit.tcl``;
``flow/tech/make_tech.py`` takes M2 to M7 from it. The inputs of this fit are
kept in ``runs/rc-c02/`` (tile-r04 with ``build/tile/final.spef``, top-r04 with
``final_slow.spef``).

.. list-table:: Capacitance, table over OpenRCX
   :header-rows: 1

   * - Layer
     - tile-r04, old table
     - top-r04, old table
     - new C (fF/um)
     - tile-r04, new table
     - top-r04, new table
   * - M2
     - 0.973
     - 0.917
     - 0.1776
     - 1.025
     - 0.967
   * - M3
     - 0.990
     - 1.050
     - 0.1614
     - 0.975
     - 1.034
   * - M4
     - 0.983
     - 0.941
     - 0.1683
     - 1.020
     - 0.976
   * - M5
     - 1.020
     - 1.015
     - 0.1569
     - 1.005
     - 0.999
   * - M6
     - no nets
     - 1.365
     - 0.1290
     - no nets
     - 1.017
   * - M7
     - no nets
     - 0.830
     - 0.1771
     - no nets
     - 0.979

Resistance was within 2.5% at both levels before and is within 0.8% now. The
right-hand columns are the new table read against the same routed databases
(``scripts/rc_correlation.py --rc build/tech/layer_rc.tcl``), not against
databases routed with it. On tile-r05, routed with it, the tile reads
1.034 on M2, 0.975 on M3, 1.029 on M4 and 0.988 on M5
(``runs/rc-c02/tile-r05.csv``); the top's figures come from the top run that
follows it.

- M7 rests on 14 nets (699 um) of the top, the fewest of any layer, because
  the top's vertical legs are short.
- The tile's M2 rests on 10 nets (129 um), at the check's minimum count.
- The check fails the new table scaled by 1.1 on every tile layer
  (ratios 1.07 to 1.13, ``rc_correlation: 0 of 4 layers within 5%``).

Every stage of both levels depends on the table, so tile-r05 rebuilds the
tile from its floorplan on it.
