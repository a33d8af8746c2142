Tile drawn taller than wide
===========================

The top's die is five times as long as it is tall, and its height follows the tile's. With
the square tile of tile-p05 (101 um) the die came out at 561.6 x 112.3 um, and the west
logic block kept only about 50 um beside three RAM columns and four tiles. The top's 45,925
logic cells (top-s06 at bff9313, 6,726 um2) did not fit there, spilled into every channel
along the strip and missed setup by about 205 ps (top-p05, top-p07).

We kept the tile's core area and drew it 1.19 times as tall as wide (``TILE_ASPECT``). The
arithmetic, with channels of about 10 um and a logic block of about 13,000 um2:

- tile core 9,978 um2, so 91.6 um wide by 109 um tall (die 92.6 x 110.2 um);
- top die 120 um tall at most (two RAMs and three 12 um channels), so about 600 um long;
- four tiles, three RAM columns and seven channels take about 490 um, which leaves the
  logic block about 105 um, or 12,500 um2.

The macros still stand in two rows of four along the north and south edges, now from
x = 34 um to the east edge, with 6 um pin channels.

Run ``make tile-place TILE_DIR=build/tile_a119`` on RTL bff9313 and the flow of 7b7958f.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-p05 (square)
     - tile-p06 (1.19)
   * - Die (um)
     - 100.98 x 100.98
     - 92.56 x 110.16
   * - Utilization at placement
     - 50.8%
     - 50.9%
   * - WNS at SS, func (ps)
     - +137.9
     - +161.7
   * - Hold at SS / FF, ideal clocks (ps)
     - +10.9 / -4.9
     - +10.9 / -5.4

The worst path of tile-p06 is the ``drn_data`` output register to its port against the
650 ps outside budget. Hold at FF is repaired after the clock tree. The picture is
``runs/tile-p06.png``.
