Bangka-SCE plan
===============

Bangka-SCE is a sparse INT8 convolution engine for the smart-camera SoC. It
receives run-length coded weights and activations on a 128-bit input stream and
multiplies each nonzero activation of an input channel with each nonzero
weight of that channel. The 32-bit partial sums of a stripe of 4 output rows by
up to 64 columns are kept in SRAM, and at the end of the stripe they are
requantized to INT8 and sent on a 128-bit output stream.

The engine is built in ASAP7 at two levels. The tile ``sce_tile`` holds four
output channels and is hardened once and placed four times. The top ``sce_top``
holds the stream logic, the input memories and the four tiles. Ports, packets,
tile operation and the outcome of colliding requests are specified in the
Bangka-SCE interface and are not repeated here.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``core_clk``
     - 1.0 GHz at SS (0.63 V, 100 C)
   * - NoC clock ``noc_clk``
     - 800 MHz, asynchronous to ``core_clk``
   * - Tiles
     - 4, from ``u_tile0`` at the west end to ``u_tile3``
   * - Output channels
     - ``CHANNELS`` = 4 per tile (2 to 4 accepted), 16 in all
   * - Peak rate
     - 32 products per cycle (4 tiles, 2 lanes, 4 channels)
   * - Macros
     - 32 fakeregfile_64x64 (8 per tile), 6 fakeram_256x64 in the top
   * - Cells (estimate)
     - about 24,000 per tile and 16,000 in the top, 112,000 in all
   * - Outline (estimate)
     - tile about 100 um square, die about 560 x 112 um (5:1)

Dataflow
--------

We follow the dataflow of "Efficient data loading and output buffering strategy
for sparse convolution", a journal article in Chinese, section 2. It has three
parts: all-to-all products within an input channel, input-stationary loading of
activations, and a row-rotated output buffer in which the weight's column
coordinate steers each product to its buffer bank. Our version has 2 activation
lanes and 4 weight channels in each tile.

A layer is computed in stripes of 4 output rows by W columns (W up to 64), with
stride 1, a K x K kernel (K = 1, 3, 5 or 7) and zero padding P = (K - 1) / 2.
For each input channel the host sends the K + 3 input rows of the stripe and the
kernels of all 16 output channels. An end packet after the last input channel
makes the engine drain, requantize and send the stripe.

- Activations arrive as two lists per input channel. Lane 0 holds the even input
  columns and lane 1 the odd ones. This is the paper's distribution of
  activations by column (section 2.2.1), done by the producer of the stream.
- Weights arrive per tile as windows. A window holds the k-th nonzero weight of
  each of the tile's four channels, with a null entry where a channel has fewer.
- The activation reader in the top forms groups of up to eight beats and
  broadcasts each group to all four tiles. A tile holds three groups per lane,
  one in use and two loading.
- In each cycle of a group each lane presents its next activation to all four
  channels, and each channel holds the weight of the current window for the
  whole group (the paper's input-stationary loading, section 2.2.2). A
  window is applied once per group.
- The product of an activation at (y, x) and a weight at (r, s) belongs to
  output row y - r and column x - s + P. The tile drops products that fall
  outside the stripe.

Layer and requantization settings from a configuration packet are written to a
pending copy. ``sce_ctrl`` makes them active at the start of the next stripe,
once the previous stripe's results are all in the output FIFO (Bangka-SCE
interface, section Settings). A configuration sent right behind an end packet
therefore cannot change a stripe that is still computing. The first channel of
the next stripe may load into free buffers meanwhile.

Packets and coding
------------------

Every activation and weight is a 16-bit entry with a signed value byte and the
count of zero positions before it. A zero run longer than 255 continues in an
entry of value 0. The input stream carries configuration, channel and end
packets. A channel packet holds the windows of tiles 0 to 3 and then both
activation lists of one input channel. The output stream carries 4 W result
beats of 16 channels each, followed by a trailer with the stripe's active cycles
and channel count. The formats are in the Bangka-SCE interface, sections Input
packets and Output stream, and requantization is in its section Products and
sums.

Cost model and throughput
-------------------------

A group costs its length times the number of windows, because each window is
applied once per group. Since the tiles advance group by group together, an
input channel costs MaxI x MaxW cycles. MaxI is the larger of the two lane
counts and MaxW the largest window count of the four tiles. This is the paper's
cycle count for one input channel, from its analysis of data loading
efficiency. The exact rule, including empty lists, is in the Bangka-SCE
interface, section Cost model.

``throughput_pct`` is 100 times the sum of MaxI x MaxW over the sum of the
stripes' active cycles, both as the interface defines them. The goal is at
least 90. The testbench prints it as ``FIGURE throughput_pct`` in each run that
receives a trailer.

Two features keep the array busy at the short end of the model:

- Three group slots per lane. A freed slot is refilled in about 11 cycles
  (credit out, credit in, eight beats, input register). At K = 1 with MaxW = 1 a
  group lasts 8 cycles, and two slots would leave the array idle 3 cycles in 11.
- One whole window per beat on the weight link, with eight windows of buffering
  in the tile. The last group of a channel can be a single beat, and each window
  then lasts one cycle. A window slot is refilled 6 cycles after it is freed
  (window removed, credit register in the tile, credit mask register in the top,
  credit count, window register, input register in the tile), measured in the
  bench by stepping the queue depth: with 4 slots the windows of one-beat groups
  run 4 in 6 cycles, with 6 or more back to back. The part ``single_groups`` of
  the case of that name measures this loop, with the next channel's windows
  loaded during the channel's eight-beat groups.
- A read of the weight macro ahead of the decoder's write where that costs the
  next channel nothing. Each tile's weight macro has one port for the reads of
  the current channel and the writes of the next one, and the decoder's write
  wins unless the tile is about to run dry while the current channel has more
  work left than the decoder needs to finish its packet (interface, Where
  requests meet). Both are counted in cycles, so groups of two or more beats
  get their reads beside the writes. The part ``heavy_groups`` of
  ``short_groups`` requires 90% for each of 3 to 6 beats a group with one tile
  of 60 to 127 windows. Its part ``two_beat_groups`` requires 90% of the bound
  that the interface's Cost model states, raised to the decoder's words of the
  next packet, and the part ``one_beat_load`` of ``single_groups`` requires
  that bound itself, since one-beat groups need a port cycle for every read and
  every write. The parts ``loaded_tiles`` and ``last_group_load``, bound by the
  decoder, may take no more active cycles than release 1.1's RTL, which has no
  arbitration.

Flow control between the top and the tiles uses credits, and no ready signal
crosses the strip combinationally. The broadcast of a group waits until every
tile holds a group credit. The weight reader of each tile runs on that tile's
weight credits alone.

Accumulators
------------

Each channel owns two fakeregfile_64x64 macros, one for even and one for odd
output columns. A 64-bit word holds two sums of the channel, for columns 4j + p
(half 0) and 4j + p + 2 (half 1) of row o, at address {o[1:0], q[5:2]}. Column q
is therefore kept in macro q[0] at half q[1], which spreads the four column
phases over two macros and two halves.

The two lanes of a cycle carry activations of opposite column parity and meet
the same weight of a channel. Their products therefore land in different
macros of that channel. Lane 0's product goes to the macro of parity s[0] XOR
P[0] and lane 1's to the other one. This swap is our form of the paper's
row-rotated buffer, with the column modulo 4 selecting macro and half. The
padding term matters for K = 3 and 7, where P is odd. Each macro takes at most
one update per cycle, and the array does not stall on bank conflicts.

After the last product of a stripe the tile reads its sums in output order and
sends them one per beat. A word is cleared when its last in-range half has been
read. A width that is not a multiple of 4 then leaves no sum behind for the
next stripe. After reset the tile writes zero to all 64 words of each macro
before it reports idle.

Word packing
~~~~~~~~~~~~

The requirements describe accumulator words that hold two channels. We do not
pack two channels in a word, because the channels of a word carry independent
weights and their products can hit one macro at two addresses in one cycle.

With K = 3, take channel 0's weight at (0, 0), channel 1's weight at (1, 0) and
a lane 0 activation at (2, 2). Both products fall in column 3, at rows 2 and 1.
With two channels per word both go to the macro that holds column 3, at two
different words in the same cycle, and a 1R1W macro cannot serve that. The
macro count, macro size, word width, 32-bit sums and the 4 x 64 tile remain as
required.

Read-modify-write pipeline
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - operand registers for the lane's activation (value, y, x) and the
       channel's weight (value, r, s)
   * - E1
     - partial products of the multiplier, output row and column, range check
   * - E2
     - 16-bit product, macro select by column parity, read address and read
       enable to the macro
   * - E3
     - macro read (about 330 ps at SS), read word registered
   * - E4
     - 6-bit address match against the three updates ahead in the macro,
       select, 32-bit add on the addressed half, write register
   * - E5
     - write register on the macro's write port, word written at the end of E5

From the operand register to the accumulator write takes 5 cycles, within the
limit of 7. Because an update reads at the end of E2 and writes at the end of
E5, it misses the writes of the three updates ahead of it in the same macro. A
write on the same edge as the read counts as missed.

E4 forwards the whole 64-bit word from the write register (distance 1) or from
one of two history registers (distances 2 and 3), taking the youngest match.
An update at distance 4 or more reads the macro. A same-edge read and write
gives the forwarded word whatever the macro returns, and the pipeline is
correct for either read-during-write behaviour. The outcomes are listed in the
Bangka-SCE interface, section Where requests meet.

E4 also holds the only one-cycle loop of the datapath (add, match and
select).

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - tile
     - ``tile_act_buffer``
     - three group slots per lane, steps through the current group
   * - tile
     - ``tile_wgt_buffer``
     - queue of eight windows, one applied at a time
   * - tile
     - ``tile_mul_array``, ``mul8x8``
     - 2 x 4 signed 8x8 multipliers in two stages
   * - tile
     - ``tile_coord``
     - output row and column and range check, one per product
   * - tile
     - ``tile_bank_swap``
     - lane-to-macro swap by s[0] XOR P[0]
   * - tile
     - ``tile_accum``
     - one per macro, read-modify-write with forwarding, clear, drain read
   * - tile
     - ``tile_drain``
     - reads sums in output order, clears each word after its last in-range
       half, sends on ``drn_*``
   * - tile
     - ``tile_ctrl``
     - group and window sequencing, credits, clear after reset, drain command
   * - top
     - ``noc_rx``, ``noc_tx``
     - stream registers on ``noc_clk``
   * - top
     - ``async_fifo``
     - input and output crossings, Gray pointers through ``sync_2ff``
   * - top
     - ``pkt_decoder``
     - packet headers, pending settings, SRAM writes
   * - top
     - ``act_store``, ``act_reader``
     - ping-pong activation SRAMs, two lane cursors that decode (y, x), form
       groups and broadcast them
   * - top
     - ``wgt_store``, ``wgt_reader``
     - one per tile, replays the current channel's windows once per group and
       decodes (r, s)
   * - top
     - ``requant``
     - one lane per tile with bias, multiply, round, shift, zero point and clamp
   * - top
     - ``out_pack``
     - 16 channels of one output position per beat, then the trailer
   * - top
     - ``sce_ctrl``
     - stripe sequencing, tile commands, drain, activation of pending settings,
       reset handling
   * - both
     - ``sram_64x64_1r1w``, ``sram_256x64_1p``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - wrappers of the macros, ICGx1 gates, synchronizers and reset
       synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Words
     - Count
     - Use
   * - fakeregfile_64x64, 1R1W
     - 8.36 x 28.0
     - 64 x 64 bits
     - 8 per tile
     - sums of one channel, even or odd output columns
   * - fakeram_256x64, single port
     - 16.72 x 42.0
     - 256 x 64 bits
     - 4 in the top
     - windows of one tile, two halves of 128 windows, ping-pong by input
       channel
   * - fakeram_256x64, single port
     - 16.72 x 42.0
     - 256 x 64 bits
     - 2 in the top
     - activations, ping-pong by input channel, lane 0 in words 0 to 127 and
       lane 1 in words 128 to 255

A weight half of 128 windows holds a full 7 x 7 kernel. A lane region of 128
words holds 512 entries, enough for K + 3 = 10 rows of 32 columns. Both ports of
the register file run on ``core_clk``, and its 64 mask pins share one net held
at 1, because every write stores the whole word.

Both macros come with a typical Liberty view only (0.7 V, 25 C). Timing and
power figures that rest on them are estimates. Sign-off asks for a derate of at
least 10% on such views. We derate by the kit's corner ratios instead, as
measured on the clock-to-Q of SDFHx1 (1.5 times the typical value at SS and
0.72 times at FF). The macros get a late derate of 1.5 at SS and an early derate
of 0.7 at FF. The register file's 218 ps read then becomes about 327 ps at SS
and its 50 ps setup about 75 ps. The derates are part of the constraints of both
levels.

All macro pins are on the west edge on M4, and M1 to M4 are blocked over the
macros. The kit's simulation models do not match the views (the register file's
model has a single port, and the RAM's model ORs a write into the old word), so
we simulate with models of both macros written for this project.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``noc_clk`` at 800 MHz, and the two are
asynchronous. Timing uses 30 ps setup uncertainty on ``core_clk``, 40 ps on
``noc_clk``, 8 ps hold uncertainty on both and 5% OCV. Setup is checked at SS
and hold also at FF.

Signals cross between the domains only in these places:

- the input FIFO (NoC to core) and the output FIFO (core to NoC), each
  ``async_fifo`` with Gray pointers through ``sync_2ff``,
- the six reset synchronizers, and the reset chain from each to the next,
- the ready flag from ``sce_ctrl`` to the NoC side, through ``sync_2ff``, which
  holds ``in_ready`` low until all tiles have cleared after reset.

Each crossing is bounded with ``set_max_delay -ignore_clock_latency`` and has
its hold check removed, with the reason written in the constraints. There is no
clock group and no blanket false path.

Clock trunk
~~~~~~~~~~~

The tiles' clock pins get a trunk of their own, outside the tree builder, so
that the four tiles are clocked alike and the tree's balance sees them as four
known loads.

- The core clock port drives a BUFx16f at the west edge. From there BUFx16f
  repeaters run east at the height of the tiles' clock pins, at most 110 um
  apart and one in the channel west of each tile, 7 um from its edge. Each
  tile's clock pin has a BUFx12f of its own, 3 um west of the tile.
- The trunk is routed first, alone, on M6 and M7 with the default rule. For
  that route every other net is cut to one pin, so the router skips it, and the
  pins are joined again inside an incremental route of the rest. Each hop then
  gets a straight run of M6, the free horizontal layer over the tiles (107 um
  for a 107 um hop). Routed among the signals, one hop took 91 um of M7 on
  top-r05, and the tiles' pins came 50 to 60 ps later than the tree stage had
  estimated.
- The tree stage estimates the clock on wire fitted to extraction
  (``TOP_CLOCK_TREE_RC`` and ``TOP_CLOCK_TRUNK_RC``): the top's trees on R 0.0155
  kohm/um and C 0.148 fF/um, and the trunk on 0.0152 and 0.126, M6's C with the
  R of the via stacks at each buffer. On top-r10's final database these read
  the top's registers within 1.7 ps and the tiles' pins within 1.3 ps of its
  SPEF at SS and FF, where M5's figures read the trees 25.8 ps late and M6's
  the trunk 8.7 ps early (``scripts/clock_rc_probe.tcl``). On top-r11 the tree
  stage read the top's registers at 528.8 ps mean at SS against 526.0 ps after
  extraction, and the tiles' pins 8.1 ps early on their mean.
- Until top-r10 the tree stage estimated the trees on M5 and the trunk on M6.
  In top-g19, the trial of the trunk route and the M6 estimate, the tiles' pins
  lay within 18 ps of each other after extraction, and the skew across both
  levels was 92.4 ps at SS and 89.9 ps at FF, against 89.8 and 111.3 ps on
  top-r05. With the platform's M6 value (36% above OpenRCX),
  ``u_tile3/core_clk`` read 347.6 ps at global route against 306.8 ps
  extracted (top-r04).
- The tiles' clock-pin arrivals at the tree stage, global route and after
  extraction are recorded for each run in its clock report
  (``reports/*_clock.txt``) and in the run record.

Hold and useful skew
~~~~~~~~~~~~~~~~~~~~

The top's hold buffers come from the OCV on the clock path that launch and
capture do not share, not from skew that a better balanced tree removes. On
top-r11's tree stage, timed again without derates, 162 of the 3,580 buffers
serve endpoints whose nominal skew covers their shortfall; the skew term with
the derates is 45 to 52 ps in the large classes, of which CRPR returns only
the shared part, against data paths of 30 to 40 ps (runs/hold-buffers.rst).
Trimming every leaf group to the median arrival halves the spread of the
registers and leaves the count as it was (top-t10).

Three quarters of the buffers sit on scan links and on the register copies of
the settings pipeline: ``u_pkt_decoder``'s staged registers into pending
(485 buffers) and pending into ``u_sce_ctrl``'s settings registers (936).
Each hop copies a register under its own enable, with 30 to 40 ps of data path
against the 1 ns cycle, and the endpoints missed the 10 ps margin by 3.6 and 6.3 ps
(medians). So the tree stage sets these capture trees early against their launch
trees:

- The leaf groups under the staged registers' gates are set 10 ps after the
  core clock's median register arrival at FF, and those under the settings
  gate 10 ps before it (``TOP_CTS_TRIM_OFFSETS``); at SS the offset is scaled
  by the ratio of the medians, about 1.74. Pending stays at the median.
- A group moves without moving a cell: its delay buffers and its driver
  change threshold flavour (LVT to RVT adds 7.5 ps at SS and 2.4 ps at FF to a
  delay buffer, SLVT takes 4.3 and 1.5 ps off) and delay buffers come out
  (-18.3 and -10.2 ps), steps measured on the design at each run
  (``flow/top/leaf_trim.tcl``). The choice weighs an FF error twice an SS one.
- On top-t11 the tree stage then inserted 2,082 hold buffers (u_sce_ctrl 34,
  u_pkt_decoder 181), and setup at global route rose from +65.5 to +84.7 ps,
  since the copies no longer carry hold buffers. The settings registers launch
  10 ps earlier into the requantizers' gated trees, which added 26 buffers
  there, and the staged registers, now the top's latest, raise the skew across
  both levels at global route from 65.2 to 73.2 ps at SS.
- The scan reorder orders each chain's leaf groups by clock arrival as well as
  distance (10 um a ps of capture after launch at FF), which took 219 buffers
  off on top-t09.
- After the ECO, whose second route moves clock leaf wires as well (two scan
  links of top-r16 lost 14 ps to it), the hold trim swaps the launching
  register or data cells of each hold path under 5 ps to a slower flavour on
  the routed extraction, which changes no wire (``flow/top/hold_trim.tcl``;
  four registers on top-r18, hold from -4.2 to +5.2 ps at FF).

Resets
------

Each of ``core_rst_n`` and ``noc_rst_n`` is captured asynchronously and then
synchronized, assertion and release both, so that no register, port or clock
gate sees a reset change between clock edges. A ``reset_sync`` has a capture
stage (DFFASRHQNx1, whose asynchronous reset takes the input) and two further
DFFASRHQNx1 stages with their asynchronous pins tied off, so a pulse of any
length, even shorter than a cycle, is held until the domain's clock has taken
it. Each reset passes through three of them in a row:

1. the close copy on ``noc_clk``, which gates ``in_ready`` and ``out_valid``,
2. the core copy on ``core_clk``, taken from the close copy, which resets the
   core logic,
3. the NoC logic copy on ``noc_clk``, taken from the core copy, which resets
   the NoC logic.

The close copy is held until the NoC logic copy of the same reset has asserted,
and the ports stay closed while either is asserted, so a pulse shorter than a
cycle cannot reopen the ports before the logic behind them has been reset. The
chain orders the reset. The ports close before any logic behind them is
reset, and the core side of both FIFOs is in reset before the NoC side returns
its pointers to 0, so the core never reads a stale entry as a new beat. Release
runs the same way, and both domains of the FIFOs are out of reset before
``in_ready`` can rise. The six synchronizers are the only registers with an
asynchronous pin. All other registers reset synchronously, because no ASAP7
scan flop has an asynchronous reset. The tiles get their ``rst_n`` from a
register in the top.

- A core reset returns every register to its reset value, including the active
  and pending settings, and the current stripe is lost.
- A NoC reset alone aborts the current stripe. Its buffered input and output are
  lost, and the active and pending settings are kept.
- ``in_ready`` and ``out_valid`` fall on a ``noc_clk`` edge at most three cycles
  after either reset is asserted, and change only on ``noc_clk`` edges.
- After both resets are released, ``in_ready`` stays 0 until the tiles have
  cleared their accumulators (64 core cycles). A beat offered in the first cycle
  with ``in_ready`` at 1 is accepted.
- After either reset the decoder discards beats until one with ``in_first`` at
  1, since the NoC may still hold the rest of a packet that the reset cut.

The full list of outcomes is in the Bangka-SCE interface, section Resets.

Modes and scan
--------------

The design has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 100 MHz. ``test_mode`` bypasses
the reset synchronizers, and the raw resets control the design during test.
In ``shift`` the scan enable selects every flop's scan input and opens every
clock gate, so no shifted bit depends on a reset port. The shift constraints
therefore treat both reset ports as asynchronous inputs, as in ``func``, bounded
by one shift cycle and without a hold or removal check.

All registers except the six reset synchronizers are scan flops. A chain stays
in one clock domain and does not end on the first stage of a synchronizer.
Each tile has two chains, which pass through the top straight to top-level
ports, and the top adds two chains on ``core_clk`` and one on ``noc_clk`` (11 in
all). Scan flops are swapped in and the chains stitched by location after
synthesis. The RTL therefore ties the scan outputs low.

Clock gating
------------

Clock gates are ICGx1 cells behind ``clock_gate``, with SE on ``scan_en``. The
synchronized reset is ORed into each gate's enable. Without it, a gate closed
at the start of reset would keep the registers behind it from ever seeing the
synchronous reset.

- In each tile, one gate covers the datapath (E0 to E5 and both buffers) and one
  covers the drain. The pin registers and ``tile_ctrl`` stay on the free clock.
- In the top, gates cover the packet decoder, the activation reader, each weight
  reader and the requantizers.
- A gate whose registers are placed in groups more than 40 um apart, on both
  sides of a macro, gets a copy for each far group of four or more registers,
  at the group's centre, with the same clock, enable and test enable
  (``TOP_GATE_GROUP_GAP``, ``TOP_GATE_GROUP_SIZE``). The copies are found from
  the placement, after global placement. In the current floorplan this applies
  to the window gate and the main gate of ``g_wgt[1].u_wgt_reader``, whose
  reader sits west of ``u_tile0`` and whose window registers sit at the west
  edge of ``u_tile1``, about 108 and 134 um away.

Floorplan
---------

Tile
~~~~

- The tile is about 100 um square (estimate). Its outline is derived again
  from the first synthesis, as shown under Budgets.
- The eight macros stand in two rows of four along the north and south edges of
  the east half, pins facing west.
- West of each macro is a pin channel about 6 um wide. Each ``tile_accum``
  sits in the middle band at the mouth of its macro's channel, with its
  multipliers and coordinate units beside it. The buffers and all signal pins
  (M4) are at the west edge.
- Routing uses M1 to M5. The power grid has M1 and M2 rails and M5 straps, and
  the straps are also the supply pins.

The pin channel width follows from its nets. Each macro has 145 signal nets (64
read data, 64 write data, 12 address, 2 enables, 2 clocks and the mask net).
They leave the channel at its mouth on the vertical layers M3 and M5 only. A 6
um mouth offers about 166 M3 tracks (36 nm pitch) and 125 M5 tracks (48 nm
pitch). With half of them counted as free in global routing, that is 145 tracks
for 145 nets before any M5 strap crosses. The 6 um width is therefore a minimum
and is confirmed by the tile's global route. A 4 um channel does not hold a
``tile_accum`` either, since its 325 or more flops need about 117 um2 and the
channel has 112 um2.

Top
~~~

- The die is about 560 x 112 um (estimate), a 5:1 strip whose height is set by
  the tile.
- From the west, a logic block about 40 um wide stands against the stream pins
  and holds the FIFOs, the decoder, the readers and the requantizers.
- Next come the six RAMs in three columns of two (42 + 12 + 42 um tall), pins
  facing the logic block, and then the four tiles in a row with ``u_tile0``
  nearest the west.
- The channels between RAM columns, tiles and the die edge are at most 12 um
  wide.
- Top nets run over the tiles on M6, with repeaters in the channels, and drop to
  M4 at each tile's west edge.
- Routing uses M1 to M7. The power mesh on M8 and M9 is joined to the tiles' M5
  straps and to the RAMs' M4 pins. The supply is fed at points on the M9 straps
  50 um apart, standing for the SoC grid above.
- M8 runs in VSS-VDD pairs of 0.6 um lines every 7.04 um, with a pair across
  the tiles' middle pin row and a pair just inside each of their edges. M9 has a
  2.0 um strap of each net every 10 um, and every M9 strap is fed at y 9.4, 59.4
  and 109.4 um. The 0.6 um lines keep the M5-to-M8 via stacks within the deck's
  M6 height and V7 enclosure rules. Over the tiles, M6 is the only free
  horizontal layer, and the pairs' stacks take about a quarter of it. Run top-p14
  derives the need for stacks near the feed rows from the sign-off IR check, and
  top-g15 the pitch from the global route.

Both streams are on the west short edge at the NoC stop. Even with the clocks,
resets and scan ports added, the edge holds about 290 pins on 112 um, one per
0.39 um or about eight M4 tracks each.

Budgets
-------

Tile outline
~~~~~~~~~~~~

Utilization is 52%, counted as standard cells and macros over the core area on
the final database. The cell figures below are the plan's estimates, and the
outline is derived again from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Part
     - Count (estimate)
     - Area each (um2)
     - Area (um2)
   * - scan flops
     - 4,700
     - 0.36
     - 1,692
   * - other cells
     - 19,000
     - 0.08
     - 1,520
   * - macros
     - 8
     - 234.1
     - 1,873
   * - total
     -
     -
     - 5,085

At 52% this needs about 9,800 um2 of core, a square of about 99 um, which we
round to 100 um until the first synthesis. We count the flops apart from the
other cells because they take about half of the standard-cell area.

Die and channels
~~~~~~~~~~~~~~~~

- Height. A 100 um tile with 6 um above and below gives 112 um. The RAM columns
  (96 um tall) then leave 8 um above and below.
- Width. At 5:1 the die is 560 um. The logic block (40 um), the three RAM
  columns (3 x 16.72 um) and the four tiles (400 um) take 490 um, and the
  remaining 70 um is split among seven channels, 10 um each.
- Margin. With 6 um above and below the tiles, all channels stay within 12 um
  for a tile of up to about 108 um, where the RAM columns reach 12 um above and
  below. A larger tile needs a new floorplan.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimates above were replaced by the synthesized counts (run records in
``runs/``). ``CHANNELS`` stays at 4, the only value that gives the 38 macros.

- Tile. The first synthesis counted 30,529 cells (tile-s01). Data storage lost
  its reset and wide rows moved behind clock gates, which left 17,502 cells and
  4,571 flops, 4,517 um2 with the macros (tile-s05). That is 6,500 cells under
  the estimate of 24,000, because the estimate carried a reset gate on every
  flop. With 10% of growth for scan, repair and the tree, 52% gives 9,978 um2 of
  core.
- Top. The first synthesis counted 68,688 logic cells (top-s01), and the same
  area work left 45,925 (48,912 with buffers and ties), 9,972 flops and
  6,726 um2. That is about 30,000 cells over the estimate of 16,000. The storage
  that the interface requires is about 5,600 flops before any logic: two FIFOs
  of 8 x 128 bits, the pending and active settings of 16 channels (about 1,000
  bits each), four drain buffers of 8 x 32 bits and the stream skid registers.
  Each of the four requantizers holds a 33 x 16 multiplier, about 4,700 cells a
  lane. None of this is padding, and nothing was cut.
- Strip. The die is five times as long as it is tall, and the two RAMs of a
  column with three 12 um channels allow at most 120 um of height. Four tiles,
  three RAM columns and seven channels of about 10 um then leave the logic
  block what the tile's width allows. A square tile (101 um) left about 50 um,
  too little for 6,700 um2 of cells (top-p07). We keep the tile's core area and
  draw it 1.19 times as tall as wide: 92.6 x 110.2 um. The die is then
  594.0 x 118.8 um, and the logic block is about 105 um wide, about 12,500 um2
  (tile-p06, top-p08).

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit d9d87b2. It differs from the freeze at commit
312cb5c, after the reset chain, ``in_first``, the staged configuration and the
requantizer's carry-save multiply, only in the top's weight-macro arbitration
(decoder, weight readers and weight stores; section Cost model and throughput),
and the outline below was derived at 312cb5c. A later RTL change needs a
reason from a report, a review or a failing test. Coverage stands at 100% of
lines and branches in the tile and 99.5% and 99.1% in the top, and CI runs it
on every landing.

The outline follows from 52% utilization, 12 um channels and the 5:1 strip:

- Tile. The scan netlist holds 3,016 um2 of cells and 1,873 um2 of macros.
  The first routed tile grew its cells by a factor of 1.24 through the tree,
  hold buffers and repair (tile-r01, 3,014 to 3,743 um2). So the core is
  (3,016 x 1.24 + 1,873) / 0.52 = 10,793 um2, drawn 1.19 times as tall as wide
  on the row and site grid: 95.202 x 113.400 um of core, 96.282 x 114.480 um of
  die with the 0.54 um margin. The final database stands at 52.0% (tile-r03).
- Top. Two RAMs of 42.0 um with three channels of 12 um cap the height at
  120 um, 118.8 um on the 2.16 um row grid, which holds the 114.48 um tile.
  Five times that is 594.0 um. Four tiles (385.128 um), three RAM columns
  (50.160 um) and seven channels of 11.568 um (80.976 um) leave the west logic
  block 77.736 um, and the die is 594.0 x 118.8 um (70,567 um2).

Port timing
~~~~~~~~~~~

- Each path between the top and a tile runs flop to flop. Of the 1,000 ps
  cycle the tile gets 350 ps at each of its boundaries and the top 650 ps.
- The top's 650 ps covers 30 ps uncertainty, 100 ps skew between the levels and
  up to 450 um of repeated M6. The west edge of ``u_tile3`` is about 450 um from
  the die's west edge.
- The stream ports have 500 ps outside on ``noc_clk`` (1,250 ps), and each meets
  a flop at the west edge.
- Inside the tile, E3 holds the macro read (about 330 ps at SS with the derate)
  and E2 must meet the 75 ps address setup.
- The scan ports get 250 ps outside in ``func``. The chains are idle there, but
  the tile's abstract still times ``scan_in`` against its clock, so the path from
  ``scan_in[6]`` to ``u_tile3`` is timed like any other top-to-tile path. Of the
  top's 650 ps, 30 ps go to uncertainty, 100 ps to skew between the levels and
  about 270 ps to the 500 um of repeated M6 from the west edge to ``u_tile3``
  with the port buffer (see Long nets and repeaters), which leaves 250 ps for the
  tester side. The figure is the design's own. It stays as it is while the
  top is closed, because the path into ``u_tile3`` is the one that shows how far
  the estimate before routing is from extraction.

Long nets and repeaters
~~~~~~~~~~~~~~~~~~~~~~~

The broadcast to the tiles, the drain back and the scan links cross the strip
on M6, with M7 for the vertical legs. We size their repeaters from the fitted
RC table (section Flow) and the kit's SS Liberty, with
``flow/top/repeater_spacing.py``. Each stage is a buffer driving a wire of length
L into the next buffer, timed with the table's delay and slew and the wire's
Elmore delay, at the steady-state input slew of a long chain.

.. list-table:: Repeated M6 at SS, LVT (11.94 ohm/um, 0.1246 fF/um)
   :header-rows: 1

   * - Buffer
     - Input (fF)
     - Best spacing (um)
     - Delay (ps per 100 um)
     - Far-end slew (ps)
     - Spacing at 240 ps slew (um)
   * - BUFx3
     - 0.61
     - 170
     - 54.1
     - 103
     - 320
   * - BUFx4f
     - 0.98
     - 175
     - 48.5
     - 90
     - 340
   * - BUFx6f
     - 1.16
     - 150
     - 42.3
     - 61
     - 355
   * - BUFx12f
     - 2.26
     - 145
     - 38.5
     - 51
     - 355

- We use BUFx6f every 150 um. BUFx12f is 9% faster per um but has twice the
  input load and area. BUFx3, which repair chose on its own, is 28% slower.
- M7 (12.70 ohm/um, 0.180 fF/um) gives 120 um and 54.6 ps per 100 um with
  BUFx6f. Its legs are short, so the M6 figure sets the limit.
- The placement and global-route stages cut every net at 150 um
  (``TOP_MAX_WIRE_LENGTH``), and raise each buffer that drives more than half
  that distance to BUFx6f (``TOP_REPEATER_SIZE``).
- A 500 um link then takes about 210 ps of wire and repeaters, and the 240 ps
  slew limit at global route (320 ps less the 25% margin) is never the bound.
- The figures above come from the top's own table, fitted on top-r05. On the
  earlier table, fitted on both levels at once (0.129 fF/um on M6), the best
  spacing was 145 um, which top-r05 used.

Clock skew and IR drop
~~~~~~~~~~~~~~~~~~~~~~

- Core clock skew is held to 100 ps across both levels, measured flat.
- The static IR drop limit of 3% per rail is split between the levels because
  their drops add. The tile gets 1.0% and the top 2.0%.
- The analysis uses 2.5 mW per fakeregfile_64x64 and 3 mW per fakeram_256x64.

Flow
----

- Synthesis runs in OpenROAD-flow-scripts (asap7, slow corner). The tile is
  synthesized alone with its macros as black boxes, and the top uses the
  hardened tile through its abstract.
- After synthesis our Tcl stages run in OpenROAD: floorplan, power grid,
  placement with scan, clock tree, global and detailed routing, ECO, hold trim
  (the top), GDS and views. Each stage saves a database, and make restarts from the stage whose
  inputs changed.
- The technology set-up is generated at build time from the installed kit and
  only restricts it: don't-use, clock-tree and hold-cell lists, the SLVT cap of
  28% of cells (LVT open) and the layer limits. The kit's LEF, Liberty and decks
  are not edited or copied.
- A table of per-layer R and C for M2 to M7 is used before routing. It must be
  within 5% of OpenRCX on this design, at both levels.
- Each level has its own table. ``scripts/rc_correlation.py`` measures a
  level's routed database against its SPEF (nets with 90% of their length on
  one layer), and ``flow/tech/rc_fit.py`` writes that level's fitted values.
  A layer that a level does not route keeps the platform's values.
- A fit on one route is exact for that route only: the next route of the same
  level moved by up to 5.4% on a layer. A level's table is therefore the
  geometric mean of the fits of its latest routes, so that it lies between
  them (the top's from top-r05 and top-r06, within 2.7% of both).
- One table for both levels served until the top gained its repeaters. On
  tile-r04 and top-r04 the levels' capacitance per um lay within 6% of each
  other on M2 to M4, and their geometric mean left both levels within 3%. On
  top-r05 and tile-r06, both routed on that shared table, the top's M4 read
  0.879 of OpenRCX and the tile's 1.056. The levels' own M4 fits are 0.1914 and
  0.1594 fF/um, 20% apart, so no single value is within 5% at both. The top's
  M4 and M5 are now mostly short legs between repeaters and tile pins in
  crowded channels, while the tile's M4 runs between macro pins with sparse
  neighbours, and the coupling per um differs accordingly.
- M6 came out 27% below the platform's value on the top, because the top's M6
  runs over the tiles with few neighbours (runs/rc-c02.rst).
- Placement, clock tree and global route each carry a stated setup margin. The
  margins are set so that no endpoint that met its margin after global route
  fails after extraction, and they are recorded with the runs that set them
  (section Stage margins).
- Constraints are kept per level and mode (func and shift).
- The hand-off views are GDS, LEF, Liberty, netlist, SPEF and SDC for both
  levels.

Stage margins
~~~~~~~~~~~~~

Each stage repairs setup to a margin that covers what its endpoints lose by the
next stage's estimate, since the next stage repairs again on its own. We time
every endpoint at SS in ``func`` on each stage's database as that stage saw it
(``scripts/stage_slacks.tcl``) and compare consecutive stages
(``scripts/stage_margins.py``). The margin is the largest loss among the
endpoints within 100 ps of failing at the earlier stage, rounded up to 5 ps.

.. list-table:: Slack loss to the next stage, tile-r04 and top-r04
   :header-rows: 1

   * - Level
     - Stage
     - Endpoints within 100 ps
     - Largest loss (ps)
     - Derived (ps)
     - Set (ps)
   * - top
     - placement
     - 0 (worst 104.4 ps)
     - none
     - 0
     - 0
   * - top
     - clock tree
     - 61
     - 67.1
     - 70
     - 70
   * - top
     - global route
     - 194
     - 81.3
     - 85
     - 85
   * - tile
     - placement
     - 0 (worst 174.6 ps)
     - none
     - 0
     - 50
   * - tile
     - clock tree
     - 95
     - 12.3
     - 15
     - 30
   * - tile
     - global route
     - 104
     - 0.1
     - 5
     - 30

- At placement the clocks are ideal, and the loss to the clock tree (median
  26 ps at the top, 37 ps in the tile) is the change to propagated clocks,
  which the tree stage repairs. No endpoint comes near failing there, so the
  placement margin does no work at either level.
- The top's global-route figure is set by ``u_tile3/scan_in[0]`` (40.5 ps in the
  stage's own list, -39.3 ps extracted), whose long nets ran on M2, where
  OpenRCX puts most of a long segment's coupling at its far end
  (runs/long-nets.rst). The next largest loss is 65.1 ps.
- The tile had already been rebuilt on the new RC table (tile-r05, then
  tile-r06 for its clock tree) when these figures were taken from tile-r04. It
  keeps 50, 30 and 30 ps, which cover the derived margins, and its largest
  loss of any endpoint from global route to extraction is 19.1 ps.
- The margins are measured again on the runs that use them, and the record of
  each level's endpoints within its margins and their outcome after extraction
  is kept in runs/stage-margins.rst. On top-r05, built with 0, 70 and 85 ps on
  the fitted table, the same rule gives 5, 10 and 50 ps, and tile-r06 gives 0,
  20 and 0 ps. No endpoint that met the set margins fails after extraction on
  either run.

Verification and sign-off
-------------------------

The reference model (``model/sce_model.py``) computes the output stream
bit-exactly from the input stream, together with the cost model. It writes the
stimulus and expected output of each testbench run to ``tests/cases/`` with
fixed seeds. It also gives a tile's update schedule per macro, which is used to
show that the hazards run hits one word at distances 1 to 4 on both halves.

The self-checking testbench ``sce_tb`` drives ``sce_top`` and is written from
the two documents, not from the RTL. It checks each result beat and trailer in
order, the stream handshakes, the port behaviour during and after reset and
the throughput goal. The tile has no separate bench. Its sign-off
configuration checks it where it stands in the top's bench (``dut.u_tile0``).

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - K = 3, W = 64, about half the values zero, throughput goal, activity
       for power
   * - hazards
     - one word hit at distances 1 to 4, on the same and the other half
   * - resets
     - core and NoC resets alone in mid-traffic with short pulses, default or
       kept settings afterwards, resets in mid-packet with the next beat held,
       and a configuration resent after a NoC reset
   * - widths
     - two stripes each at W = 1, 5, 6, 7 and 61
   * - settings
     - a new K, W and requantization right behind an end packet, a stripe with
       no nonzero activation after a change of W, and a configuration queued
       behind a short stripe while the one before it drains
   * - k1
     - K = 1, throughput goal
   * - parity
     - K = 3 and 7, sums checked at every column parity
   * - short_groups
     - last groups of one and two beats with several windows, throughput goal;
       groups of 3 to 6 beats in one heavy tile, 90% for each stripe; a stripe
       bound by the decoder, at most the active cycles of release 1.1
   * - backpressure
     - a long output stall during a drain
   * - random
     - random shapes, sparsity, requantization and stream gaps
   * - empty_lists
     - tiles with no window in a channel, over more groups than slots
   * - single_groups
     - K = 7, 49 windows, last groups of one beat, 95% throughput floor;
       one-beat groups in one heavy tile, at most the bound of window count
       plus next channel's window count

Every run also checks that ``in_ready``, ``out_valid`` and, in the project's
own Verilator runs, every clock gate's enable change only on their clock's
edge. Sign-off allows at most 12 runs, so three runs carry several sequences
each.

Sign-off is the installed command ``signoff``, configured in ``signoff/`` for
``sce_tile`` and ``sce_top``. It checks the testbench on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, timing in both modes
at SS and FF with extracted parasitics, port budgets, skew, electrical rules,
the layout, the power grid, IR drop, DRC and LVS. CI runs its lock, design and
bench checks, the tile's flow through global placement, the floorplan check
below and an early check of each level on its placed database (or its
synthesized netlist where it has not been placed).

Project scripts cover what the command does not measure:

- a scan shift simulation through all chains,
- a short four-state Icarus run in which no control output is unknown after
  reset,
- flat timing and clock skew across the two levels,
- the floorplan check ``scripts/check_floorplan.py`` (utilization, keep-outs,
  channel widths, pin sides, macro orientation, chains and routing layers),
- the SLVT share, the RC correlation and the stage margins.

Results are recorded in ``runs/`` and in the sign-off reports, not in this
plan.
