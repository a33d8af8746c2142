Tile first synthesis and outline
================================

The first synthesis of ``sce_tile`` ran on the tile RTL as it stood just before commit
22522f1, in ORFS on the slow corner (``CORNER=WC``) with LVT, RVT and SLVT cells, the
stock adder map left out, ``SYNTH_ARGS=-noabc`` and the don't-use list of
``build/tech``. We ran it flat (tile-s01) and with the hierarchy kept
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``, tile-s02) to choose between
the two. The counts come from ``flow/tile/count_cells.py`` on Yosys's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Flops
     - Area with macros (um2)
     - SLVT share
   * - tile-s01, flat
     - 30,529
     - 4,607
     - 5,636.5
     - 21.2%
   * - tile-s02, hierarchical
     - 32,345
     - 4,615
     - 5,860.0
     - 35.6%

The hierarchical netlist has 6% more cells and puts 36% of them in SLVT, over the cap
of 28%, so the flow synthesizes flat. The eight macros add 1,872.6 um2 in both.

We expected about 24,000 cells and 4,700 flops. The flop count is close, but the cell
count is 27% higher, because the multipliers and adders are mapped for delay without
the full-adder cells. Every flop is a DFFHQNx1, so the scan swap to SDFHx1 adds
0.073 um2 a flop.

Outline
-------

The floorplan derives the core from the scan netlist's cell area, a growth factor for
port buffers, repair and the clock tree, and the macros, at 52% utilization::

    core = (cells_with_scan * growth + macros) / 0.52

For tile-s01 that is (4,137.7 x 1.10 + 1,872.6) / 0.52 = 12,354 um2, a die of
112.2 x 112.3 um with a 0.54 um margin. The placed run on this netlist (tile-p01) came
out at 48.6%, because timing-driven placement removed more buffers than repair added.
We lowered the growth factor to 1.04 for the next runs, and raised it to 1.10 once the
smaller netlist of commit bff9313 grew by 6% in placement (tile-p05). The current
outline is 100.98 x 100.98 um.

Not checked
-----------

- The comparison of flat and hierarchical synthesis was made on cell counts and the
  SLVT share only. The hierarchical netlist was not placed, so its timing is unknown.
