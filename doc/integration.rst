Bangka-SCE integration
======================

``sce_top`` is a hard block of 594.0 x 118.8 um in the ASAP7 kit. It contains four placed
``sce_tile`` instances (eight fakeregfile_64x64 each), six fakeram_256x64 and the stream, control
and requantization logic. The SoC sees two 128-bit valid/ready streams on ``noc_clk``, the core
clock, two resets and the scan ports, and every signal pin is on the west short edge.

The figures in these notes come from the release build, which ``make signoff`` made from an empty
build folder at commit f6d6a7f. Its top run is top-r10 and its tile run tile-r10, and their
sign-off runs are top-so20 and tile-so20. tile-so20 gives SIGNOFF PASS with 28 checks passing.
top-so20 gives SIGNOFF PASS with 29 checks passing, the tile's verdict (``levels``) among them.
The top first passed sign-off with top-so19 on top-r09, an earlier build of the same flow at
commit 3462acb (SIGNOFF PASS, 29 checks). Against that build, f6d6a7f adds the tiles' own OCV to
the top's SDC (see Clocks). A figure from another run names that run.

Outline and placement
---------------------

The outline is a 5:1 strip whose height is set by the tile and by two RAMs with their channels
(the Bangka-SCE plan, sections Die and channels, and RTL freeze and outline). From the west, a
logic block stands against the pins, followed by three RAM columns and the tiles ``u_tile0`` to
``u_tile3``.

=====================  ======================================================================
Item                   Value (top-r10, ``build/top/final.def``, ``reports/channels.rpt``)
=====================  ======================================================================
Die                    594.0 x 118.8 um, DIEAREA (0 0) (594000 118800), 70,567.2 um2
Core rows              full width, y 1.08 to 117.72 um
Logic block            x 0 to 77.736 um
RAM columns            x 77.760, 105.840 and 134.352 um, two RAMs of 16.72 x 42.0 um each, at
                       y 10.8 and 64.8 um
Tiles                  96.282 x 114.480 um at y 2.16 um, x 162.432, 270.432, 378.432 and
                       486.000 um
Gaps                   10.8 to 12.0 um around the RAMs, 11.3 to 11.8 um between columns and
                       east of ``u_tile3``, 2.16 um above and below the tiles
=====================  ======================================================================

- The block is designed and timed in R0, with its pins facing west. A rotation by 90 degrees
  would turn the pin layers and the grid across their preferred directions. Mirrored placements
  keep the directions but have not been checked.
- The pins sit on the M4 (48 nm) and M6 (64 nm) tracks counted from the block's origin, so the
  origin must lie on the SoC's track grid of both layers (a multiple of 0.192 um in y).
- No internal keep-out reaches the SoC. The abstract obstructs all metals over nearly the whole
  outline (see Layers over the block), so the SoC needs room west of the block to fan out
  289 pins on M4 and M6.

Pins
----

All 289 signal pins are at x 0 to 0.24 um on the west edge, placed by ``flow/top/floorplan.tcl``.
The input stream (``in_ready`` with it) is in the south, the output stream (``out_ready`` with
it) in the north, and the clocks, resets and test ports are between them. Each bus is in bit
order from south to north. Neighbouring pins alternate between M4 (0.24 x 0.024 um) and M6
(0.24 x 0.032 um), and each layer carries every second pin. The functions are in the Bangka-SCE
interface, section Top-level ports. The positions below are those of top-r10's ``final.def``.

==================  =====  ===  =====================================  ====================
Port                Width  Dir  Layer                                  y (um)
==================  =====  ===  =====================================  ====================
``in_valid``        1      in   M4                                     1.260
``in_first``        1      in   M6                                     1.616
``in_data``         128    in   M4 even bits, M6 odd bits              2.028 to 49.360
``in_ready``        1      out  M4                                     49.692
``core_clk``        1      in   M4                                     50.220
``core_rst_n``      1      in   M6                                     50.896
``noc_clk``         1      in   M4                                     51.612
``noc_rst_n``       1      in   M6                                     52.304
``scan_en``         1      in   M4                                     52.956
``test_mode``       1      in   M6                                     53.648
``scan_in[k]``      11     in   M4, paired with ``scan_out[k]``        54.300 to 67.884
``scan_out[k]``     11     out  M6, just north of ``scan_in[k]``       54.992 to 68.560
``out_ready``       1      in   M4                                     69.084
``out_valid``       1      out  M6                                     69.456
``out_data``        128    out  M4 even bits, M6 odd bits              69.852 to 117.520
==================  =====  ===  =====================================  ====================

The stream pins are about 0.37 um apart and the test pins about 0.68 um. Both streams run on
``noc_clk`` (1,250 ps). The functional SDC gives the SoC 500 ps of each cycle on each stream
input (``in_valid``, ``in_data``, ``in_first``, ``out_ready``) and output (``in_ready``,
``out_valid``, ``out_data``), with a minimum of 0. These delays are counted from the mean
arrival of ``noc_clk`` at the block's registers, which is 189.2 ps after the pin at SS on top-r10
(see Clocks), and the timing views carry this insertion in their arcs. The SDC assumes a
BUFx2_ASAP7_75t_R driving each input and 5 fF on each output, and it holds the whole design to a
320 ps transition. Each stream pin meets a register at the west edge.

The timing views of top-r10 (``build/top/views/sce_top_*.lib``) give these figures at the pins.
Setup and hold are the worst bit and edge of each port, and clock to output is interpolated to
5 fF. The figures leave out the top's own OCV if these views are nominal like the tile's (see
Clocks).

=============  ===============  ================  ===============  ==================
Pins           SS setup / hold  FF setup / hold   SS clock to out  FF clock to out
=============  ===============  ================  ===============  ==================
``in_data``    63.0 / 71.2 ps   5.8 / 63.6 ps
``in_valid``   198.5 / 45.2 ps  89.1 / 47.5 ps
``in_first``   33.1 / 53.3 ps   -10.4 / 54.8 ps
``out_ready``  131.3 / 80.6 ps  55.4 / 62.2 ps
``in_ready``                                      up to 544.2 ps   278.1 to 282.7 ps
``out_valid``                                     up to 563.0 ps   288.3 to 293.4 ps
``out_data``                                      up to 327.2 ps   166.5 to 188.7 ps
=============  ===============  ================  ===============  ==================

The slow view's input capacitance is 0.54 to 2.05 fF on the stream inputs, 5.30 fF on
``core_clk``, 6.17 fF on ``noc_clk``, 2.66 fF on ``test_mode`` and up to 18.5 fF on
``scan_in[2]``.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``noc_clk`` at 800 MHz. The two are asynchronous, and all
crossings are inside the block (the Bangka-SCE plan, section Clocks), so the SoC needs no phase
relation between them. Both trees are built inside the block from the pins. The SDC sets 30 ps
setup uncertainty on ``core_clk``, 40 ps on ``noc_clk``, 8 ps hold uncertainty on both and 5%
OCV on cells and nets.

============  ===========================  ===========================  =======================
Clock         Registers at SS, mean        Registers at FF, mean        View at SS, clock-tree
              (min to max)                 (min to max)                 path min / max (rise)
============  ===========================  ===========================  =======================
``core_clk``  489.8 ps (458.1 to 518.5)    284.2 ps (271.8 to 310.1)    419.2 / 247.7 ps
``noc_clk``   189.2 ps (180.7 to 202.3)    113.2 ps (105.2 to 122.9)    143.6 / 177.1 ps
============  ===========================  ===========================  =======================

The register columns are from top-r10's ``build/top/reports/6_final_func_slow_clock.txt`` and
``_fast_`` and count the top's own 9,297 and 1,597 registers. The same reports put the tiles'
clock pins at 257.0 to 271.9 ps at SS and 152.8 to 173.7 ps at FF. The mean
arrivals at TT are 357.8 ps and 139.9 ps (top-so20).

Note that the ``core_clk`` clock-tree arcs of the top-r10 views still disagree with the register
arrivals. In all three views the minimum lies above the maximum. At SS both lie below the
earliest register (458.1 ps), and the maximum (247.7 ps) lies even below the tiles' clock pins.
The ``noc_clk`` arcs are in order, but their maximum (177.1 ps) lies below the earliest register
(180.7 ps). The register columns are the figures to balance against.

The tile's Liberty views are nominal, because ``write_timing_model`` leaves ``set_timing_derate``
out (the Bangka-SCE flow baseline, section Flow). The top's 5% OCV reaches the arcs of a view but
not the tile's own clock and data paths behind a check at its pins. The top's SDCs therefore set
the uncertainty on the tiles' clock pins (``u_tile*/core_clk``) to the clock's figure plus the
tile's own OCV, 8 + 13 ps for hold and 30 + 24 ps for setup. This setting applies only when the
tile is read as its Liberty cell, so flat timing, which reads the tile's netlist, leaves it out.
For the SoC integrator this means:

- A design that times ``sce_tile`` from its views must add the same margin at the tile's clock
  pin.
- The top's views are written by the same command, so we expect them to be nominal as well,
  although this has not been checked on them. The pin figures under Pins then leave out the top's
  own OCV, and an SoC that times ``sce_top`` from its views should add a margin at the block's
  clock pins in the same way. We have not derived that margin for the top.

Two more results concern the clocks:

- Core clock skew across both levels, timed flat on both netlists and SPEFs, is 74.7 ps at SS
  and 69.9 ps at FF (``make flat-timing`` on top-r10), within the specification's 100 ps. Flat
  timing derates the tiles' own paths and passes hold at FF (+8.2 ps, and +10.7 ps on the worst
  path into a tile, at ``u_tile1``) and setup at SS (+36.6 ps).
- The 395 stream registers on ``noc_clk`` lie within 13.1 ps of the mean at SS, and the
  clock slew at TT is at most 25.8 ps on all 10,894 register clock pins, under the 60 ps limit
  (top-so20).

Resets
------

``core_rst_n`` and ``noc_rst_n`` are active low and independent. Either can be asserted alone, at
any time and for any length, including less than one cycle of either clock, and in any order
against the other. Each is captured asynchronously and then passed through a chain of three
synchronizers that assert and release it on clock edges (the Bangka-SCE plan, section Resets),
so the SoC's reset nets need no timing against either clock. Inside the block each reset port is
bounded by 1,000 ps to its capture stage and has no hold check. The full list of outcomes is in
the Bangka-SCE interface, section Resets.

- Both clocks must run while a reset is asserted and until ``in_ready`` rises again.
- ``in_ready`` and ``out_valid`` fall on a ``noc_clk`` edge at most three cycles after either
  reset is asserted, and both change only on ``noc_clk`` edges.
- After both resets are released, ``in_ready`` stays 0 until both domains are out of reset and
  every tile has cleared its accumulators (64 core cycles). The SoC waits for ``in_ready``
  rather than counting cycles.
- A core reset loses the stripe in flight and returns the layer and requantization settings to
  their reset values (K = 1, W = 64, multiplier 1, the rest 0). A NoC reset alone keeps the
  settings but loses the stripe and any configuration packet still in the input FIFO or the
  decoder, which the host sends again.
- After either reset the decoder discards beats until one with ``in_first`` at 1.

Scan
----

The design has two modes (the Bangka-SCE plan, section Modes and scan). In functional mode the
SoC holds ``scan_en`` and ``test_mode`` at 0. In shift mode both are 1 and both clocks run at
100 MHz. ``scan_en`` selects each flop's scan input and opens all clock gates.
``test_mode`` bypasses the reset synchronizers, and the raw reset ports then control the design
during test. Every register except the six reset synchronizers (18 flops) is on a chain, and
each chain stays in one clock domain.

=====  ==================  ==========  ======  =================================================
Chain  Ports               Clock       Flops   Registers
=====  ==================  ==========  ======  =================================================
2t     ``scan_in[2t]``     core_clk    2,286   chain 0 of ``u_tile<t>``, t = 0 to 3
2t+1   ``scan_in[2t+1]``   core_clk    2,285   chain 1 of ``u_tile<t>``
8      ``scan_in[8]``      core_clk    4,646   top registers
9      ``scan_in[9]``      core_clk    4,645   top registers
10     ``scan_in[10]``     noc_clk     1,585   top registers
=====  ==================  ==========  ======  =================================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths are from top-r10's
``build/top/reports/scan_chains.txt`` (``scan_chains_cts.txt`` holds the order after the clock
tree, with the same lengths) and tile-r10's ``build/tile/scan_chains.txt``. At 100 MHz the longest
chain takes 46.5 us to load. The shift SDC gives each port 2 ns outside in a 10 ns cycle, from the
mean clock arrival at the registers, and treats both reset ports as asynchronous inputs bounded by
one shift cycle. ``make scan-shift-tile`` shifts both chains on tile-r10's routed netlist, and
``make scan-shift-top`` shifts all 11 chains on top-r10's final netlist. Both self-tests fail the
chains they break, chain 0 in the tile and chains 2 and 8 at the top.

In functional mode the scan ports still get 250 ps outside on their own clock, because the tiles'
views time their scan pins in both modes. On top-r10 the worst of these paths at SS runs from
``scan_in[6]`` into ``u_tile3`` with +156.7 ps in the final report, against +7,410.5 ps in shift
mode. The block's worst setup path at SS lies inside a requantizer (+36.6 ps).

Power
-----

The block has one supply pair, VDD and VSS (0.7 V at TT). The SoC grid lands on the M9 straps,
which are the block's supply pins and run over y 1.071 to 117.729 um. The grid is built by
``flow/top/pdn.tcl``.

=========  ==================================================  =========  =====================
Layer      Pattern                                             Width      Pitch
=========  ==================================================  =========  =====================
M1, M2     rails along the row edges                           0.018 um   0.27 um (rows)
M5         straps over the logic and the RAMs                  0.12 um    5.4 um a net
M8         VSS-VDD pairs of lines 1.1 um apart, VSS first      0.6 um     7.04 um, 17 pairs
           from y 2.2 um
M9         VSS at x 2.5 to 592.5 um, VDD at x 7.5 to 587.5 um  2.0 um     10 um a net
=========  ==================================================  =========  =====================

The tiles bring their own M5 straps, which the M8 pairs join through via stacks, and the RAMs'
M4 supply pins take the M5 straps. Sign-off feeds the grid at ideal points on each M9 strap at
y 9.4, 59.4 and 109.4 um (50 um apart), 177 on VDD and 180 on VSS (``[power]`` in
``signoff/sce_top.toml``). The SoC grid must reach each strap at least at these rows, and its
own drop above the feed points is outside the figures below.

The specification's static IR drop limit is 3% per rail. Because the drops of the two levels
add, the tile gets 1.0% and the top 2.0% (the Bangka-SCE plan, section Clock skew and IR drop).

======  ============================  ===========================  ======
Rail    Tile (tile-so20)              Top (top-so20)               Sum
======  ============================  ===========================  ======
VDD     0.744% (5.21 mV)              1.645% (11.5 mV at u_tile3)  2.39%
VSS     0.718% (5.03 mV)              1.735% (12.1 mV at u_tile3)  2.45%
======  ============================  ===========================  ======

Power at the workload case, in functional mode at TT, with activity from a run without cell
delays (glitch power is left out):

==========================  ========  =========================================  ===========
Level                       Power     Of which                                   Run
==========================  ========  =========================================  ===========
``sce_tile``                66.7 mW   56.4 mW in the eight register files        tile-so20
``sce_top``, whole block    311.2 mW  266.9 mW in the four tiles,                top-so20
                                      34.9 mW in the six RAMs,
                                      9.4 mW in the top's own cells
==========================  ========  =========================================  ===========

At 0.7 V the 311.2 mW of the block is a mean current of about 445 mA. The workload case runs
13,402.6 ns and takes 4,170.4 nJ. top-so20 counts each tile with the 66.7 mW of tile-so20. The
split of the top's figure is derived from its total and its macro power (301.8 mW, the tiles and
RAMs together).

Layers over the block
---------------------

The top routes signals on M2 to M7 and clocks on M4 to M7, and its grid uses M8 and M9
(``LEVEL_LAYERS`` in ``flow/tech/make_tech.py``). The tiles route on M2 to M5. The top's own
signal wire by layer in top-so20, 426.5 mm in all:

=====  ====  ==========================================  ===========
Layer  Dir   Use in ``sce_top``                          Signal wire
=====  ====  ==========================================  ===========
M1     V     rails, cell pins                            none
M2     H     signals, rails                              65,051 um
M3     V     signals                                     125,311 um
M4     H     signals, half the pins                      84,116 um
M5     V     signals, supply straps                      26,852 um
M6     H     nets across the tiles, half the pins        122,059 um
M7     V     vertical legs of the long nets, clock       3,121 um
M8     H     supply pairs                                none
M9     V     supply straps and pins                      none
=====  ====  ==========================================  ===========

The abstract (``sce_top.lef`` of top-r10, written with ``-bloat_occupied_layers``) obstructs M1 to
M9 over y 1.051 to 117.743 um across the full width. The SoC can therefore route no signal over the
block, and only the kit's Pad layer above M9 remains free. M8 has about 5.3 um open in each
7.04 um pitch and M9 3.0 um between straps, but the abstract does not offer them, and foreign
wires there have been analysed neither for coupling nor for their effect on the grid.

Macro views
-----------

Both macro types, fakeram_256x64 in the top and fakeregfile_64x64 in the tile, come with a
typical Liberty view only (0.7 V, 25 C). Both levels derate them by the kit's own corner ratios,
measured on the clock-to-Q of SDFHx1 (the Bangka-SCE design review, row R11, and the Bangka-SCE
plan, section Memories). The late derate is 1.5 on delays and checks at SS and the early derate
0.7 at FF. The others are 10% (early 0.9 at SS and TT, late 1.1 at TT and FF).

Every figure that rests on these views is an estimate. This covers the macro read paths (the
register file's 218 ps read becomes about 327 ps at SS), the RAM and register-file power above
(34.9 mW and 4 x 56.4 mW), and the IR drop, whose worst points in the tile lie at register files
(tile-so20). The power and IR analysis adds 3.0 mW per RAM and 2.5 mW per register file to what
their views give (the Bangka-SCE plan, section Clock skew and IR drop). The kit has no layout of
either macro, and their cells in both GDS files are empty.

Hand-off views
--------------

``make handoff`` (``flow/own.mk``) copies the final views of both levels and the technology
files into ``build/handoff`` and writes ``SHA256SUMS`` over its 30 files. The views are written
by ``flow/top/views.tcl`` and ``flow/tile/views.tcl``, one corner a session. Release 1.0's
hand-off was made from the release build (top-r10 and tile-r10), and its checksums are kept in
``runs/release-1.0/SHA256SUMS``.

==========================  ===================================================================
File in ``sce_top/``        Contents
==========================  ===================================================================
``final.gds``               layout streamed from ``final.def`` with the kit's L, R and SL cell
                            layouts and the tile's GDS
``sce_top.lef``             abstract with 291 pins and M1 to M9 obstructed
``sce_top_<corner>.lib``    timing models, slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C)
                            and fast (FF, 0.77 V, 0 C), functional mode
``sce_top.v``               netlist of the final database, tiles and macros as instances
``sce_top_<corner>.spef``   parasitics of the final database, slow, typical and fast
``sce_top_<mode>.sdc``      constraints, func and shift
==========================  ===================================================================

``sce_tile/`` holds the same set for the tile, which the top's netlist and GDS need. ``tech/``
holds what ``make tech`` generated for both levels' builds: the don't-use patterns
(``dont_use.txt``), the clock-tree and hold buffers (``cts_buffers.txt``, ``hold_cells.txt``), the
flavours and SLVT cap (``vt.tcl``) and each level's RC table (``layer_rc_tile.tcl`` and
``layer_rc_top.tcl``, and the CSV files with the extraction rules' R).

- The timing models are written with ideal input drive and with ``scan_en`` and ``test_mode``
  held at 0. Those two pins therefore have no arcs, and no shift-mode view exists.
- The three SPEF files of a level differ only in their date line, because the kit has one set
  of extraction rules.
- Both SDC files source the sign-off tool's SDC procedures (``at_mean_arrival``), and their macro
  derates take the corner from ``SIGNOFF_ROLE`` (slow by default). Another tool needs both.
- Each level was built on its own RC table. The tile's is within 5% of OpenRCX on every layer of
  tile-r10, and the top's is not (see Open items). ``layer_rc_tile.csv`` and ``layer_rc_top.csv``
  name their source by an absolute path in the build checkout.

Open items
----------

``sce_top`` passes sign-off on top-r10 (top-so20). Of the project's own checks on the release
build, all pass except the top's RC table. Flat timing, which failed on top-r09 with -1.5 ps of
hold at FF into ``u_tile1``, passes on top-r10, the first build with the tile-pin uncertainty in
the SDC (see Clocks). These items remain open:

- RC table at the top. ``make rc-top`` on top-r10 finds the table's C outside 5% of OpenRCX on four
  of the six layers: 1.227 on M2 (16 nets, 294 um), 0.936 on M3, 0.922 on M5 and 0.881 on M6
  (642 nets, 64.2 mm). M4 (0.980) and M7 (0.955, 14 nets) are within 5%, and R is within 0.6% on
  every layer. On top-r09 the table's C was 0.883 of OpenRCX's on M6, and M7 could not be measured.
  The table serves the flow's estimates before extraction, and the timing figures in these notes
  are from the extracted SPEF. On top-r10 none of the 45,848 endpoints that met 85 ps at global
  route fails after extraction (``make stage-margin-top``). The tile's table is within 5% on M2 to
  M5 (``make rc-tile`` on tile-r10, C 1.036, 1.011, 0.988 and 1.047 of OpenRCX).
- Hold buffers. The top's clock-tree stage inserted 4,186 hold buffers for 3,292 endpoints on
  top-r10 (``4_cts.log``). Sorted by class on top-r09 (3,897 buffers), most of them serve
  endpoints whose miss comes from skew between the top's own gated trees, and 2,559 serve
  endpoints that would meet the margin with no nominal skew. The classes have not been counted
  again on top-r10. Hold passes (+8.2 ps at FF in both modes, top-so20), so these buffers cost
  area and power but not timing.
- The DRC deck drew 144 of the die's 720 windows at the top (top-so20) and 36 of 120 in the
  tile (tile-so20), and the others are unchecked.
- The contents of the memories are covered by neither DRC nor LVS, because their cells are empty
  and both checks take them as black boxes with their LEF pins.
