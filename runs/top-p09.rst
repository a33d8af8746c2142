Top placement kept west of the tiles
====================================

Over the tiles the top can route east to west on M6 only, since the tiles take M1 to M5 and
M8 carries the supply. We probed global routing on placed databases with
``global_route`` (M2 to M7, layer adjustment 0.3, the layers of ``build/tech``). It is no
stage of the flow, and the runs are probes only.

The probe of top-p06 (the 100.98 um tile and its 40 um logic block) did not converge::

    M6              639777        246791           38.57%            12 /  0 / 18462
    Total          3655083       1149136           31.44%            36 /  8 / 20945
    [ERROR GRT-0116] Global routing finished with congestion.

Most of the overflow is on M6. With 40 um of logic block the requantizers and weight readers
of the far tiles were placed beside those tiles, so their settings (244 bits a requantizer)
and results cross the tiles there.

Fence
-----

We tried a fence that keeps every cell of the top in the logic block during global
placement, wherever the block holds them at up to 70%. The first version reached up to tile 0,
over the RAM columns, and was kept through legalization, and the legalizer stopped::

    [ERROR DPL-0017] cannot place instance _72618_.

Global placement had counted the RAMs as free rows of that fence (20,962 um2 free for a region
that holds all six RAMs). The second version covers the logic block alone and is dropped
once global placement ends, so the port and repair buffers are free. With the tile's taller
outline of 92.6 x 110.2 um (its placed views, as in top-p08) the logic block is 92.6 um wide,
and the fence applied with the cells at 67% of its rows:

.. list-table::
   :header-rows: 1

   * - Run
     - Fence
     - WNS (ps)
     - Failing endpoints
     - Wire length (um)
     - Overflow
   * - top-p08
     - none
     - -6.8
     - 1
     - 461,112
     - 0
   * - top-p10
     - logic block
     - -12.2
     - 3
     - 493,148
     - 0
   * - top-p09 (92 x 109 um stand-in)
     - logic block
     - -33.8
     - 3
     - 514,842
     - 0

Without the fence the cells already stay west of the tiles once the logic block is this wide,
and routing converges with no overflow either way. The fence gave longer wires and no better
slack, and the 40 um block of the square tile cannot hold the cells at all, so the flow
places without it. The worst endpoint of top-p09 is ``scan_out[6]``, from the stand-in's
clock-to-output of 350 ps.

Not checked
-----------

- The probes ran with ideal clocks on placed databases, without clock tree, hold buffers or
  the tile's routed views.
