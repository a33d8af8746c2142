Top first synthesis
===================

The first synthesis of ``sce_top`` ran on the top RTL as it stood shortly before commit
2524d2b, with ``make top-synth TILE_STANDIN=1``. ORFS synthesizes the top flat on the slow
corner (``CORNER=WC``) with LVT, RVT and SLVT cells, the stock adder map left out,
``SYNTH_ARGS=-noabc`` and the don't-use list of ``build/tech``, as the tile does. The tile is a
black box through the Liberty view of a stand-in written by ``flow/top/tile_standin.tcl``, so
none of its RTL is read. The counts come from ``flow/top/count_cells.tcl`` on the netlist and
leave out the four tiles and six RAMs. We synthesized again as the RTL changed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Standard cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - SLVT share
   * - top-s01
     - before 2524d2b
     - 81,236
     - 68,688
     - 10,737
     - 9,819.6
     - 12.4%
   * - top-s02
     - 2524d2b
     - 74,003
     - 63,545
     - 10,107
     - 9,034.4
     - 13.2%
   * - top-s03
     - 8f0ca7b, with edits in progress
     - 68,642
     - 59,205
     - 9,985
     - 8,648.0
     - 14.7%

The plan expects about 16,000 cells of the top's own, so the first synthesis is five times
that, and the latest still four times. The flops of top-s02 sit in these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - four requantizers
     - 2,004
   * - four weight readers
     - 1,860
   * - packet decoder (pending settings among them)
     - 1,404
   * - sequencer (active settings among them)
     - 1,121
   * - input and output FIFOs (8 words of 128 bits each)
     - 2,112
   * - activation reader
     - 898
   * - stream registers
     - 517

Every flop maps to a DFFHQNx1, and the kit has no flop with an enable, so each enabled
register also takes a mux. The scan swap to SDFHx1 then adds about 0.29 um2 a flop, which
took the movable area of top-s02 to 11,928 um2 at global placement.

What follows
------------

- The limits file plans ``cells = 32000`` for the top, and signoff allows 1.5 times that in
  the synthesized netlist without buffers and ties (48,000). top-s03 has 59,205.
- The 40 um logic block of the plan holds about 4,400 um2 of rows. The rest of the top's
  logic must go into the channels and the strips above and below the tiles, which only the
  strip's full free area can hold (see top-p01).

Not checked
-----------

- The counts rest on the tile stand-in, whose Liberty has only the ports. The real abstract
  changes nothing in the top's own logic.
- top-s01 ran on RTL that was never committed, so it cannot be reproduced.
