Top placed beside the taller tile
=================================

Run ``make top-place TILE_DIR=build/tile_a119 TOP_DIR=build/top_real TOP_TILE_PREREQ=
TILE_VIEWS=build/tile_a119/views`` on RTL bff9313 and the flow of 7b7958f. The tile's views
came from its placed database (tile-p06) with placement parasitics and ideal clocks, one
corner per OpenROAD session, so they carry no clock latency; the top is timed with ideal
clocks as well. These views are an estimate until the routed tile writes its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p07 (101 um tile)
     - top-p08 (92.6 x 110.2 um tile)
   * - Die (um)
     - 561.6 x 112.3
     - 594.0 x 118.8
   * - Synthesis, logic cells (all)
     - 45,925 (48,912)
     - 45,925 (48,912)
   * - Placed cells, cell area
     - 59,823, 8,095 um2
     - 58,000, 8,023 um2
   * - core_clk WNS / TNS at SS (ps)
     - -204.7 / -5,522.8
     - -6.8 / -6.8 (one endpoint)
   * - noc_clk WNS at SS (ps)
     - +357.9
     - +401.2
   * - Hold, ideal clocks (ps)
     - -99.4
     - +11.6
   * - Widest channel (um)
     - 12.0
     - 12.0
   * - SLVT share
     - 11.3%
     - 8.1%

With about 105 um of logic block the top's cells stay west of tile 0 and in the RAM
channels (``runs/top-p08.png``). The one failing endpoint is a requantizer product bit::

    Startpoint: g_requant[0].u_requant.biased_multiplier[5]$_DFF_P_
    Endpoint: g_requant[0].u_requant.product_low[39]$_DFF_P_
                              -6.8   slack (VIOLATED)

The 33 x 8 partial product of the requantizer is the top's deepest stage. At -6.8 ps it is
inside the 5% (50 ps) allowed at placement; the tree and repair are the next steps. Every
channel, listed by ``flow/top/floorplan.tcl`` in ``channels.rpt``, is 12.0 um wide or less.
