Tile on the fitted RC table, and its fanout ECO
================================================

tile-r03 rebuilt the tile from the floorplan on with the RC table fitted to OpenRCX
(runs/rc-c01.rst), everything else as in tile-r02 (``make tile-views``, eight threads, 71
minutes). Only the stages that read the table ran again; the synthesis stamp held.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r02 (platform table)
     - tile-r03 (fitted table)
   * - Setup at placement (SS, ideal clocks)
     - +173.3 ps
     - +174.6 ps
   * - Global route setup / hold after repair
     - +29.6 / +15.0 ps
     - +36.1 / +14.7 ps
   * - Global route overflow
     - 0
     - 0 (M2 32.9%, M3 42.2%, M4 14.9%, M5 8.1%)
   * - Flow's extracted setup SS / hold FF
     - +43.5 / +7.3 ps
     - +34.7 / +10.9 ps
   * - Stage margin (30 ps at global route)
     - 0 of 19,675 fail
     - 0 of 19,676 fail
   * - Sign-off setup SS / hold FF
     - +43.1 / +7.3 ps
     - +38.4 / +10.9 ps
   * - Utilization on the final database
     - 52.1%
     - 52.0%

Sign-off of tile-r03 (tile-so05) failed one check::

    FAIL  electrical   11 of 13 items passed, 177 s
            fail slew/func/FF: 10 pins over; worst _24827_/A2 0.3309 ns (at most 0.32), ...

All ten pins are loads of one net, ``net966``, a BUFx10 that placement repair inserted,
driving 55 loads spread over the tile. The flow's own timing, on the same OpenRCX
parasitics (23.9 fF on that net in both SPEF files), showed no slew violation at any corner,
and ``repair_design`` with a 20% slew margin on global-route estimates found nothing to do,
so the gap is between sign-off's timing of the fast corner and the flow's, not in the
parasitics. We did not find its cause in the time at hand.

The fix is an ECO stage on the routed database (``flow/tile/eco.tcl``, ``make tile-eco``),
between detailed routing and fill: a fanout limit of 40 for ``repair_design``, only new
buffers free to move, the wiring of every net whose pins changed dropped and routed again
incrementally. It split 52 nets with 80 buffers and routed 132 nets again.
