Tile placed at commit 2524d2b
=============================

This run took the tile RTL of commit 2524d2b through ``make tile``: synthesis
(tile-s04), floorplan with the scan swap and the grid, global placement with the chain
stitching, and placement with port buffers, repair and legalization (tile-p03). The
timing figures are from ``flow/tile/report.tcl`` with the committed SDCs, ideal clocks
and placement parasitics. ``make ci-flow`` passed on the same database, including the
early sign-off run (lock, placement taps, constrained, exceptions and sdc).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 27,498 (4,575 flops, 17.4% SLVT)
   * - Area after synthesis
     - 5,351.2 um2 with 1,872.6 um2 of macros
   * - Cell area with scan, before placement
     - 3,850.1 um2
   * - Die and core
     - 107.298 x 107.460 um, core 106.218 x 106.380 um
   * - Utilization at placement
     - 51.5% (3,947.4 um2 of cells and taps, 1,872.6 um2 of macros)
   * - Placed cells
     - 26,633 without taps, 29,295 with them
   * - SLVT share at placement
     - 11.5% (3,064 cells)
   * - Setup at SS, func
     - WNS +102.1 ps, TNS 0
   * - Hold at SS, func
     - +11.1 ps
   * - Setup and hold at FF, func
     - +211.7 ps, -3.0 ps
   * - Setup at SS, shift
     - +7,752.1 ps
   * - Scan chains
     - 2,288 and 2,287 flops
   * - Global route probe
     - 0 overflow, WNS +99.1 ps

The worst setup path runs from the last flop of chain 0 to ``scan_out[0]``, because
that flop (``act_value_q[1]``) also drives ten functional loads::

    10   19.0  240.1  156.2  156.2 ^ act_value_q[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1    5.1   40.9   61.4  217.6 ^ output2326/Y (BUFx2_ASAP7_75t_L)
                     -650.0  320.0   output external delay
                              102.1   slack (MET)

The worst path inside the tile is the accumulator's one-cycle loop, from
``g_accum[1].u_accum.forward_write`` through the forward select and the add to
``write_word[63]``, 14 stages at +156.1 ps. A macro read arrives at 327 ps (the 218 ps
of the typical view derated by 1.5) and has over 500 ps of slack. Repair found no setup
violation against the 50 ps margin of the placement stage.

Hold at FF
----------

The FF report fails 19 hold checks by up to 3.0 ps. Eighteen are on the macros' write
data (``wdata_in``), whose hold time is 50 ps, and one (-0.2 ps) is the pin register of
``rst_n`` behind an input delay of 0. These are measured with ideal clocks and are left
for hold repair after the clock tree, with the macros' clock pins on the register tree.

Route probe
-----------

``make tile-route-probe`` routed the placed tile globally on M2 to M5 with a 0.25
adjustment. It needed 7 extra iterations and ended with no overflow::

    M2              238884         98185           41.10%             0 /  0 /  0
    M3              330409        143093           43.31%             0 /  0 /  0
    M4              256601         31707           12.36%             0 /  0 /  0
    M5              243754         15732            6.45%             0 /  0 /  0

The clock nets have no tree yet and are routed as plain nets, so this is an early look
at the pin channels and not the planned check of the routed tile.

Not checked
-----------

- Clock tree, hold repair, detailed routing, extraction and IR drop are not run.
- The views written from this placed database had ideal clocks and no clock latency.
  They were replaced by those of tile-p05.
- The hierarchical synthesis was compared only at tile-s02, on an older RTL.
