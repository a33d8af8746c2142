Tile placed at commit bff9313
=============================

Commit bff9313 cut the tile from 27,498 to 17,502 standard cells (tile-s05), with
4,571 flops and 4,517.3 um2 including 1,872.6 um2 of macros. We took it through
``make tile`` twice. The first run (tile-p04) kept the growth factor of 1.04 from
tile-s01 and placed at 52.6%, already above the target before the clock tree and hold
buffers. Placement grew this netlist's cells by 6% (3,015.9 um2 with scan before
placement, 3,198.4 um2 with taps, port buffers and repair after it), so we raised the
growth factor to 1.10, which leaves about 3% for the clock tree and hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Die (um)
     - Utilization at placement
     - WNS at SS (ps)
   * - tile-p04
     - 1.04
     - 99.090 x 99.360
     - 52.6%
     - +163.8
   * - tile-p05
     - 1.10
     - 100.980 x 100.980
     - 50.8%
     - +137.9

Results of tile-p05
-------------------

The figures are from ``flow/tile/report.tcl`` with the committed SDCs, ideal clocks and
placement parasitics, on ``build/tile/3_place.odb``. ``make ci-flow`` passed on the
global placement of the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 99.900 x 99.900 um, 0.54 um from the die edge
   * - Macro columns
     - from x = 47.1 um to the east edge, 6.0 um pin channels
   * - Placed cells
     - 17,987 without taps, 20,366 with them
   * - SLVT share at placement
     - 16.7% (2,998 cells)
   * - Setup at SS, func
     - WNS +137.9 ps, TNS 0
   * - Hold at SS, func
     - +10.9 ps
   * - Setup and hold at FF, func
     - +230.7 ps, -4.9 ps
   * - Setup at SS, shift
     - +7,787.9 ps
   * - Scan chains
     - 2,286 and 2,285 flops
   * - Global route probe
     - 0 overflow after 5 extra iterations, WNS +138.3 ps

The worst setup paths are the drain outputs, flop to port through an inverter and the
port buffer (182.1 ps against 320 ps). The worst path inside the tile is the
accumulator's one-cycle loop, 16 stages from
``g_accum[6].u_accum.forward_history1`` to ``write_word[63]``::

    104.3  104.3 ^ g_accum[6].u_accum.forward_history1$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    101.3  205.6 ^ place1666/Y (BUFx5_ASAP7_75t_L)
    ...
     17.7  755.3 ^ _27741_/Y (AND2x2_ASAP7_75t_SL)
            941.5   data required time
            186.2   slack (MET)

The picture of the placed tile is ``tile-p05.png``. The macros stand in two rows of
four on the north and south edges of the east half, each with its pin channel (shaded)
on its west side. The red lines are the macros' M4 supply rails and the green lines the
M5 straps.

Hold at FF
----------

With ideal clocks, 87 hold checks fail at FF by up to 4.9 ps: 26 on the macros' data
pins (hold time 50 ps) and the rest on the input pin registers, whose data arrive
through one port buffer after an input delay of 0. They are left for hold repair after
the clock tree.

Supply drop estimate
--------------------

An OpenROAD drop analysis at TT, fed at every M5 strap, with the default switching
activity and each macro at 2.5 mW (22.8 mW in all), gave a worst drop of 0.49% on VDD
and 0.61% on VSS. The activity is not the workload's, so this is an early look only.

Not checked
-----------

- Clock tree, hold repair, detailed routing, extraction and the signed-off drop are
  not run.
- The views in ``build/tile/views`` are written from this placed database with ideal
  clocks, so they carry no clock latency.
