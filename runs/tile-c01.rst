Tile clock tree
===============

The tile has one clock, ``core_clk``, with two levels of clock gates below it. The port
clocks 164 input registers and two gates directly. The datapath gate clocks 2,955 flops,
the 16 clock pins of the register files and 32 second-level gates (24 activation
entries of 38 flops, 8 weight windows of 61). The drain gate clocks 52 flops. The tree is
built by ``make tile-cts`` in two sessions: ``flow/tile/cts.tcl`` builds it and writes
``4_1_cts.odb``, and ``flow/tile/cts_repair.tcl`` reads the func SDC again with the tree
built, trims the delay chains, repairs setup and hold at SS and FF together and writes
``4_cts.odb``. The clock is estimated on M5 (``set_wire_rc -clock -layer M5``, 19 ohm/um)
and buffered with BUFx4, x8, x12f and x16f in LVT from ``build/tech/cts_buffers.txt``.

This run (tile-c01) was made on the tile placed with an aspect of 1.19, which
``make tile`` rebuilt as tile-p06 (die 92.556 x 110.160 um, WNS +161.7 ps at SS with
ideal clocks, 50.9% utilization).

Design of the tree
------------------

We changed four things against the builder's defaults, each after a trial that showed
the cause. The figures below are register arrivals from the sign-off SDC helper
(``::clock_arrival``) with placement parasitics, the midpoint of early and late.

- The clock gates are swapped from ICGx1 (RVT) to ICGx4 (LVT). An ICGx1 drove its
  subtree's root with 179 ps of slew at SS and scaled from SS to FF by 2.7, against
  about 1.8 for the LVT buffers. The builder balanced the branches at SS only, so the
  free registers ended 23 ps late at SS and 36 ps late at FF.
- The register files' clock pins are taken off the net before the tree is built. Left
  on it, the builder gave them a tree of their own that reached them 65 ps after the
  flops. Each register file then gets a BUFx8 of its own, fed two levels above the leaf
  buffer nearest to it, which clocks it with the flops. Its clock pins load 25 fF each.
  Hung on a leaf net they made that leaf late, and on the leaf's parent net they slowed
  every leaf below it by up to 60 ps.
- A flop that the builder leaves on a trunk net is moved to the nearest leaf net (one
  flop in a trial on the square tile, 15 ps early; none in this run).
- The builder balances the free and the gated branches by chains of BUFx16f. Each chain
  loses its first buffer as long as that brings its registers nearer to the mean at both
  corners. Here the drain chain lost one buffer (13.8 to 4.8 ps off the mean), and the
  chain ahead of the input registers none (3.5 ps off).

.. list-table:: Clock tree trials, placement parasitics
   :header-rows: 1

   * - Trial
     - Insertion SS / FF (ps)
     - Spread SS / FF (ps)
     - Register file clock, SS (ps)
     - Hold buffers
   * - Square tile, cluster 20 / 15 um, pins on leaf nets
     - 406.1 / 221.8
     - 57 / 50
     - 471.7
     - not run
   * - Tile of 1.19, ICGx1, cluster 12 / 10 um, pins on leaf nets
     - 397.8 / 217.1
     - 37.3 / 45.3
     - 413 to 423
     - stopped at 4,246 (RSZ-0060), hold -48.7 ps
   * - ICGx1, pins on the leaf's parent net, chains trimmed
     - 400.2 / 217.9
     - 76.0 / 45.6
     - not recorded
     - 5,234, then setup -58.7 ps on input ports
   * - ICGx4, pins two levels above the leaf, without a buffer
     - 319.1 / 185.0
     - 78.4 / 56.0
     - 277.8
     - not run
   * - ICGx4, buffer per register file (tile-c01)
     - 309.4 / 179.2
     - 17.2 / 13.3
     - 311.8 to 317.3
     - 4,543

The third trial shows why the chains matter. Its input registers were 27 ps early at SS
and late at FF, so hold repair at FF added up to seven buffers on an input path, which
then missed setup at SS by 52.7 ps.

Results of tile-c01
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Insertion delay, mean over 4,571 registers
     - 309.4 ps at SS, 179.2 ps at FF
   * - Register arrivals
     - 302.0 to 319.2 ps at SS, 173.7 to 186.9 ps at FF
   * - Register file clock pins
     - 311.8 to 317.3 ps at SS, 175.7 to 179.8 ps at FF
   * - Clock buffers
     - 737, with 8 for the register files
   * - Setup margin of the stage
     - 30 ps
   * - Setup after repair, SS and FF together
     - +32.8 ps
   * - Hold after repair (margin 15 ps)
     - +13.2 ps, 4,543 hold buffers
   * - Cells without taps
     - 23,257 (17,977 at placement)

Hold repair found 3,333 endpoints under the 15 ps margin, mostly scan inputs between
neighbouring flops and the register files' inputs. The 4,543 buffers add 536 um2 of
cells (17%), which we take as the price of a hold margin that must survive extraction
and the fast corner at sign-off.

Not checked
-----------

- The figures use placement parasitics. The routed and extracted figures are in
  tile-r01.
- The trials were run by hand on scratch copies of the same database. Only the last
  one is what ``make tile-cts`` builds.
