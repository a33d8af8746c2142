Tile on the fitted RC table, and a fanout ECO that failed
=========================================================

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

The attempted fix was an ECO stage on the routed database (``flow/tile/eco.tcl`` at a8604a4),
between detailed routing and fill: a fanout limit of 40 for ``repair_design``, only new
buffers free to move, the wiring of every net whose pins changed dropped and routed again
incrementally. It split 52 nets with 80 buffers and routed 132 nets again.

The ECO took 59 minutes with the final stage and the views, most of it in four passes of
the router over the whole tile (1,956, 435, 395 and 2 violations, then none). The flow's own
extracted timing after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r03 before the ECO
     - after the ECO
   * - Setup, SS
     - +34.7 ps
     - +13.5 ps
   * - Hold, FF
     - +10.9 ps
     - +10.7 ps
   * - Stage margin
     - 0 of 19,676 fail
     - 0 of 19,676 fail

The buffers cost 21 ps of setup on the worst path, which is still met.

Sign-off of the ECO'd tile (tile-so06, stopped after its timing checks) made the miss worse::

    FAIL  electrical   9 of 13 items passed, 111 s
            fail slew/func/SS: 69 pins over; worst _24699_/B1 0.4227 ns (at most 0.32), ...
            fail slew/func/TT: 9 pins over; worst _24699_/B1 0.3252 ns (at most 0.32), ...

The worst pins are loads of the old ``net966``, now behind a buffer that ``repair_design``
chose on its estimates, and the flow's own timing again saw no violation. Its slew
figures and sign-off's part on these long nets of high fanout, and we have not found why;
the delay calculator each one uses is the first thing to compare. The ECO stage was taken
out of the flow (the script stands in the history at a8604a4), and the tile went back to
the database of tile-r03 before the ECO (``make tile-views``), whose fast-corner slew miss
on ten pins stands in ``signoff/pending``.
