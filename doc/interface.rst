Bangka-SCE interface
====================

Bangka-SCE is seen by the SoC as two 128-bit valid/ready streams on ``noc_clk``,
two clocks, two resets and the scan ports. This note specifies every top-level
port, the packet formats on both streams, the ports of the hardened tile
``sce_tile``, and the outcome wherever two requests meet on one address or
resource. Numbers given here are binding for the RTL, the reference model and
the testbench.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``noc_clk``
     - in
     - 1
     -
     - NoC clock, 800 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``noc_rst_n``
     - in
     - 1
     - async
     - NoC reset, active low
   * - ``in_valid``
     - in
     - 1
     - noc
     - input beat valid
   * - ``in_data``
     - in
     - 128
     - noc
     - input beat
   * - ``in_first``
     - in
     - 1
     - noc
     - first beat of a stripe, sent with ``in_data``
   * - ``in_ready``
     - out
     - 1
     - noc
     - input beat accepted when ``in_valid`` and ``in_ready`` are both 1
   * - ``out_valid``
     - out
     - 1
     - noc
     - output beat valid
   * - ``out_data``
     - out
     - 128
     - noc
     - output beat
   * - ``out_ready``
     - in
     - 1
     - noc
     - output beat taken when ``out_valid`` and ``out_ready`` are both 1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 11
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - scan chain outputs

Either clock may run at any frequency up to its rated one, in any ratio to the
other.

Both streams follow the usual valid/ready rules. Once ``out_valid`` is 1 it
stays 1, with ``out_data`` unchanged, until the beat is taken. ``in_valid`` may
be raised and lowered by the sender at any time, and ``in_ready`` may fall
without a beat having been taken.

Scan chains 0 to 7 run through the tiles (chains 2t and 2t+1 through
``u_tile<t>``), chains 8 and 9 through the top's ``core_clk`` registers, and
chain 10 through its ``noc_clk`` registers. In functional mode ``scan_out`` is
not specified.

Resets
------

Both resets are asserted asynchronously and may be asserted at any time, for any
length, including less than one cycle of either clock. Both clocks must run
while a reset is asserted and until ``in_ready`` rises again.

Each reset is captured asynchronously and then passed on in three steps, each
through a synchronizer that asserts and releases on its own clock edge, so that
every register, port and clock-gate enable sees the reset change only on a clock
edge:

1. The NoC-domain close copy. It gates ``in_ready`` and ``out_valid`` to 0 from
   a ``noc_clk`` edge, at most three ``noc_clk`` cycles after the assertion.
2. The core-domain copy, taken from the close copy. It resets the core logic.
3. The NoC-domain logic copy, taken from the core copy. It resets the NoC logic.

The close copy stays asserted until the NoC logic copy of the same reset has
asserted, and the ports stay closed while either copy is asserted, so a pulse
shorter than a cycle cannot reopen them early. The ports therefore close before
any logic behind them is reset, and the core side of both FIFOs is in reset
before the NoC side moves its pointers. Release follows
the same order. There are six synchronizers, three for each reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - Every control register (valid bits, pointers, counters, credits, states)
       returns to its reset value, and so do the active and pending layer and
       requantization settings. The current stripe is lost. Data storage
       (FIFO words, buffer entries, pipeline data) is not reset; a valid bit or
       pointer guards every read of it.
   * - ``noc_rst_n`` low, ``core_rst_n`` high
     - Both FIFOs, the stream registers, the packet decoder, the readers, the
       requantizers, the stripe sequencing and the tiles are reset, so the
       current stripe is aborted and its buffered input and output are lost.
       The active and pending layer and requantization settings are kept, and
       a configuration packet cut by the reset changes neither.
   * - either reset low
     - ``in_ready`` and ``out_valid`` fall on a ``noc_clk`` edge at most three
       cycles after the assertion, before any logic behind them is reset. Both
       change only on ``noc_clk`` edges.
   * - after both resets are high again
     - ``in_ready`` and ``out_valid`` stay 0 until both domains have left reset
       and every tile has cleared its accumulators (64 core cycles). Then
       ``in_ready`` rises and a beat may be accepted in its first cycle.
   * - first beats after a reset
     - The decoder accepts and discards every beat until one with ``in_first``
       at 1, which it decodes as a header. The rest of a packet cut by the reset
       is therefore dropped, whatever its contents.

Reset values of the settings: K = 1, W = 64, and for every channel bias 0,
multiplier 1, shift 0 and zero point 0.

Input packets
-------------

The input stream carries packets of one or more beats. The first beat of a
packet is its header, with the packet type in ``in_data[127:124]``. Bits of a
header that are not listed are ignored. A header of any other type is a single
beat that is dropped.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Beats
     - Function
   * - 1
     - configuration
     - 9
     - layer shape and requantization for the next stripe
   * - 2
     - channel
     - 1 + payload
     - weights of all four tiles and both activation lists of one input channel
   * - 3
     - end
     - 1
     - the stripe is complete: drain, requantize and send it

A stripe is a sequence of channel packets closed by an end packet. A
configuration packet is sent between an end packet and the next stripe's first
channel packet, or first after reset. One sent between two channel packets of a
stripe applies to the next stripe, and the current stripe keeps its settings.

The sender sets ``in_first`` on the first beat of each stripe: the header of
its configuration packet if it has one, or else the header of its first channel
packet, or else its end packet. It is 0 on every other beat. The decoder reads
``in_first`` only while it discards beats after a reset (see Resets); at other
times its value has no effect.

Entry coding
~~~~~~~~~~~~

Every activation and weight is a 16-bit entry: bits [7:0] are the value (signed
INT8) and bits [15:8] are the number of zero positions before it. Decoding keeps
a position counter per list that starts at -1, and each entry moves it forward
by its zero count plus one. An entry with value 0 only moves the counter; it is
how a run longer than 255 zeros is coded (an entry of value 0 and count 255
covers 256 zero positions).

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [127:124]
     - 1
   * - 0
     - [6:0]
     - W, output columns of the stripe, 1 to 64
   * - 0
     - [10:8]
     - K, kernel size, 1, 3, 5 or 7
   * - 1 + j
     - [63:0]
     - requantization of output channel 2j (j = 0 to 7)
   * - 1 + j
     - [127:64]
     - requantization of output channel 2j+1

Each 64-bit requantization field holds the bias in bits [31:0] (signed), the
multiplier in bits [47:32] (unsigned), the shift in bits [52:48] (0 to 31) and
the zero point in bits [63:56] (signed). Bits [55:53] are ignored. A K of 0, 2,
4 or 6 or a W of 0 or over 64 gives undefined results.

The configuration is collected in a staging copy and written to the pending
copy with its last beat, so a packet cut by a reset leaves the pending copy as it
was. It takes effect at the start of
the next stripe (see Settings). A configuration packet that follows another one
with no channel or end packet between them, or comes first after a reset,
replaces the pending copy. Otherwise
the decoder holds it (``in_ready`` falls once the FIFO fills) until the pending
copy has taken effect.

Channel packet
~~~~~~~~~~~~~~

The header gives the list lengths. The payload follows in this order: the
windows of tile 0, 1, 2 and 3, then the entries of lane 0, then those of lane 1.
Each part starts on a new beat.

.. list-table::
   :header-rows: 1

   * - Bits of the header
     - Field
     - Range
   * - [127:124]
     - 2
     -
   * - [8:0]
     - ``act_count0``, entries in lane 0
     - 0 to 511
   * - [24:16]
     - ``act_count1``, entries in lane 1
     - 0 to 511
   * - [38:32], [46:40], [54:48], [62:56]
     - ``wgt_count`` of tiles 0 to 3, windows
     - 0 to 127

Lane 0 holds the input columns x = 0, 2, 4 and so on, lane 1 the columns x = 1,
3, 5. Each lane is coded in raster order over the K + 3 input rows of the
stripe and its own columns, so lane 0 has ceil(W/2) positions a row and lane 1
floor(W/2). The position p of a lane entry gives its input row y = p div L and
column x = 2 (p mod L) + lane, with L the lane's positions per row. Input row y
is row y - P of the stripe's rows in the image, with P = (K - 1) / 2. Rows above
and below the image are sent as empty, so the producer needs no padding. With W
= 1, lane 1 has no positions and its count must be 0.

A window holds the k-th entry of each of the tile's four channel lists: channel
c of the tile in bits [16c+15:16c]. A channel whose list is shorter than the
window count is filled with null entries (value 0, zero count 0). The position p
of a weight entry gives the kernel row r = p div K and column s = p mod K. Two
windows go in a beat, the lower in bits [63:0]; an odd count leaves bits
[127:64] of the tile's last beat unused. Eight entries go in a beat of lane
entries, entry 8i+j in bits [16j+15:16j] of beat i; unused entries of the last
beat are ignored.

A payload therefore has sum over t of ceil(wgt_count_t / 2) + ceil(act_count0 /
8) + ceil(act_count1 / 8) beats. A nonzero entry at a position past the end of
its list (y over K + 2, r over K - 1) gives undefined results. Zero-valued and
null entries may run past the end and have no effect.

End packet
~~~~~~~~~~

A single beat of type 3. It closes the stripe. A stripe with no channel packet
is valid and sends requantized zero sums.

Output stream
-------------

Each stripe gives 4 W result beats followed by one trailer beat, in the order
row 0, columns 0 to W-1, then rows 1, 2 and 3. A result beat holds the 16
output channels of one position: channel n (= 4t + c, for channel c of tile t)
in bits [8n+7:8n] as a signed INT8.

.. list-table::
   :header-rows: 1

   * - Trailer bits
     - Field
   * - [31:0]
     - active cycles of the stripe (core cycles, see Cost model)
   * - [47:32]
     - number of channel packets in the stripe, modulo 2^16
   * - [127:48]
     - 0

Products and sums
-----------------

For an input channel, every nonzero activation a at (y, x) meets every nonzero
weight w of an output channel at (r, s). The product a x w (16-bit signed) is
added to the 32-bit sum of that output channel at row o = y - r and column q =
x - s + P, when 0 <= o <= 3 and 0 <= q <= W - 1, and dropped otherwise. Sums
wrap at 32 bits. The sums of a stripe start at 0.

Requantization of a sum S of output channel n, with the active settings of
channel n, is computed exactly and then clamped::

    t = (S + bias) * multiplier                  (S + bias is 33-bit signed)
    u = t                          when shift = 0
    u = (t + 2^(shift-1)) >> shift when shift > 0 (arithmetic shift)
    out = clamp(u + zero_point, -128, 127)

Cost model
----------

For an input channel, MaxI is the larger of ``act_count0`` and ``act_count1``,
and MaxW is the largest ``wgt_count`` of the four tiles. A tile whose count is 0
gets one null window per group, so MaxW is at least 1 when MaxI is over 0. The
activations go to the tiles in groups of up to 8 beats, each beat holding the
next entry of each lane, with group g holding entries 8g to min(8g+8, MaxI) - 1.
Each tile applies each of its windows to a group for as many cycles as the group
has beats, so a channel costs MaxI x MaxW cycles. A channel with MaxI = 0 costs
nothing and has no products.

The active cycles of a stripe, reported in its trailer, are counted from the
cycle in which the first activation beat of the stripe leaves the activation
reader to the cycle in which the last credit of the stripe has returned from
every tile, both included. ``throughput_pct`` is 100 times the sum of MaxI x
MaxW over all channels of a run, divided by the sum of active cycles of its
stripes.

The cost model is not a lower bound on the active cycles. A tile holds three
groups, so a tile with fewer windows can run up to two groups ahead of the
slowest one and start the next channel early, and ``throughput_pct`` can exceed
100. A stripe with no channel packet has no activation beat and reports 0
active cycles.

The cost model holds while the next channel loads in the time that the current
one computes. A tile's weight macro has one port, which the reads of the current
channel and the decoder's writes of the next one share, so in each tile a
channel costs at least the windows that it reads, its window count once per
group, plus the next channel's window count. The decoder writes one 64-bit word a core cycle (two a
beat), so a channel also lasts at least as long as the decoder takes to write
the next channel's packet.

Settings
--------

A configuration packet is written to a pending copy. The stripe sequencer makes
the pending copy active, and drives the tiles' ``cfg_*`` from it, when it starts
a stripe: at its first channel packet, or its end packet if it has none, once
the previous stripe's result beats and trailer are all in the output FIFO. This
holds whether or not the stripe forms any group: a stripe whose channels have
no nonzero activation (MaxI = 0 in every channel) is drained with its own
settings. The
next stripe's first channel packet may load into free buffers meanwhile, so
channel packets never wait on the previous stripe's drain until both buffer
halves are full.

Tile ports
----------

``sce_tile`` has ``CHANNELS`` = 4 output channels. Every port is on
``core_clk``, and every input and output is registered inside the tile next to
its pin, so a value driven by the top in cycle n is seen by the tile's logic in
cycle n+1, and a tile output computed in cycle n appears at the pin in cycle
n+1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cfg_kernel``
     - in
     - 3
     - K
   * - ``cfg_width``
     - in
     - 7
     - W
   * - ``cmd_drain``
     - in
     - 1
     - one-cycle pulse: drain the stripe's sums
   * - ``sts_idle``
     - out
     - 1
     - 1 when no product is in the pipeline, no drain or clear runs and no
       complete group has a window ready. Windows and beats waiting in the
       queues leave it at 1.
   * - ``act_valid``
     - in
     - 1
     - activation beat
   * - ``act_last``
     - in
     - 1
     - last beat of the group
   * - ``act_live``
     - in
     - 2
     - lane l entry is a nonzero activation
   * - ``act_value``
     - in
     - 16
     - lane l value in bits [8l+7:8l]
   * - ``act_row``
     - in
     - 8
     - lane l input row y in bits [4l+3:4l]
   * - ``act_col``
     - in
     - 12
     - lane l input column x in bits [6l+5:6l]
   * - ``act_credit``
     - out
     - 1
     - one-cycle pulse per freed group slot
   * - ``wgt_valid``
     - in
     - 1
     - weight window
   * - ``wgt_last``
     - in
     - 1
     - last window of the list for this group
   * - ``wgt_live``
     - in
     - 4
     - channel c weight is nonzero
   * - ``wgt_value``
     - in
     - 32
     - channel c value in bits [8c+7:8c]
   * - ``wgt_row``
     - in
     - 12
     - channel c kernel row r in bits [3c+2:3c]
   * - ``wgt_col``
     - in
     - 12
     - channel c kernel column s in bits [3c+2:3c]
   * - ``wgt_credit``
     - out
     - 1
     - one-cycle pulse per freed window
   * - ``drn_valid``
     - out
     - 1
     - drain sum valid
   * - ``drn_data``
     - out
     - 32
     - drain sum, signed
   * - ``drn_credit``
     - in
     - 1
     - one-cycle pulse per sum the top can take again
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs

Tile operation
~~~~~~~~~~~~~~

From the first ``core_clk`` edge that takes ``rst_n`` at 1, the tile writes
zero to every word of its eight accumulator macros for 64 cycles, and
``sts_idle`` rises at the pin 73 cycles after that edge. A group beat or window
driven in the cycle in which ``rst_n`` rises is dropped. From the next cycle on,
group beats and windows are kept and wait for the clear.

The tile has three group slots, each holding up to eight beats of both lanes,
and a queue of eight windows. After reset the top holds 3 activation credits
and 8 weight credits for each tile, and sends a beat only with a credit in hand.
For every group the top sends the tile's windows of the current channel
again, in order, the last one with ``wgt_last``. A tile whose count is 0 gets
one null window (``wgt_live`` = 0) with ``wgt_last`` for each group. A group is
started only when its last beat has arrived. The tile applies the
window at the head of its queue to the oldest group: in each of the group's
cycles i, lane l presents its entry i to all four channels. The window is
removed, and a weight credit sent, after the group's last cycle. When that
window carried ``wgt_last``, the group is removed too and an activation credit
sent. The tile starts the next window, or the next group with its first window,
in the following cycle, so a channel with all groups and windows in hand runs
with no idle cycle. Entries of a group may come in any order and may repeat a
position. Every product is added.

Each (lane, channel) product goes through the read-modify-write pipeline of one
of the eight accumulator macros. Channel c has a macro for even output columns
and one for odd ones. A word holds two sums of the channel, for columns 4j+p
(half 0) and 4j+p+2 (half 1) of row o, at address {o[1:0], q[5:2]}. Lane 0's
product goes to the macro of parity s[0] XOR P[0] and lane 1's to the other, so
every macro takes at most one update a cycle.

On ``cmd_drain``, which the top sends only while ``sts_idle`` is 1, the tile
sends its sums in output order (row, then column, then channel 0 to
``CHANNELS`` - 1), one per beat, 4 W x ``CHANNELS`` beats in all. It holds 8 drain credits after reset, spends one per
beat and regains one per ``drn_credit`` pulse. A word is written to zero after
its last in-range half has been read: half 1, or half 0 when column 4j+p+2 is
not below W.

``cfg_kernel`` and ``cfg_width`` are changed by the top only while the tile is
idle, at least two cycles before the first activation beat that uses them.
Windows may arrive before the change.

The top issues ``cmd_drain`` only after every activation and weight credit of
the stripe has returned and ``sts_idle`` has since been seen at 1. The tile
drives ``sts_idle`` to 0 in the cycle in which it sends a credit for a group or
window whose products are still in the pipeline, so the rule is sufficient.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Outcome
   * - Two updates of one accumulator word at distance 1, 2 or 3 cycles
     - The younger update adds to the older one's result, forwarded whole from
       the write register (distance 1) or the two history registers (distances
       2 and 3), youngest first. Both halves are kept, whichever half each
       update adds to.
   * - Two updates of one word at distance 4 or more
     - The younger update reads the older one's result from the macro.
   * - Read and write of one macro word on the same clock edge
     - The read is treated as missing the write, and the forward supplies the
       word, so the result does not depend on the macro's behaviour.
   * - Two products of one channel in one cycle
     - They go to the even and odd macros, never to the same macro.
   * - Drain against compute
     - They never overlap: the drain starts only when the tile is idle, and the
       tile starts no product while it drains or clears. Groups and windows of
       the next stripe may arrive from the cycle of ``cmd_drain`` on, and
       windows also before it once the stripe's own windows have all been
       sent. They wait.
   * - Clear against drain read
     - A word is cleared only after its last in-range half has been read.
   * - Weight memory read against write
     - The single-port weight macro of a tile is written by the decoder (the
       next channel's half) and read by the weight reader (the current half).
       The write wins, and the read is repeated in the next cycle, unless the
       reader asks for the port first. It does so while both of these hold:

       - The work that waits for the tile comes to at most 12 cycles. The
         reader counts the windows sent to the tile and not yet freed, and
         those in its buffer. The window in the array counts one cycle and
         each other one the beats of the group being read, rounded down to a
         power of two.
       - Its count of the current channel's cycles still to come exceeds, by
         more than 16, the cycles that the decoder needs to write the rest of
         its channel packet (two a payload beat). The reader counts the windows
         that it has not yet asked for in the current group and, in a group
         before the last, every window of the next group, each for its group's
         beats. Every group before the last has eight beats, and the last
         group's beats are rounded down to a power of two, so the count never
         exceeds the cycles still to come.

       The read then wins, and the decoder holds the write and its beat for
       the cycle. A read is thus let ahead only while the packet can still be
       written before the current channel ends in this tile. Where the port
       is busy in every cycle, the bound in Cost model applies.
   * - Activation memory read against write
     - The two activation macros are ping-pong by channel, so the decoder and
       the reader never use the same macro at once.
   * - Pending against active settings
     - A configuration packet writes the pending copy only. It becomes active
       at the start of the next stripe. A second configuration packet right
       behind the first replaces it; one that follows a channel or end packet
       waits in the decoder until the pending copy is active.
   * - Configuration packet behind an end packet
     - It waits in the decoder until the stripe just ended has made its own
       settings active, so it never replaces settings that a stripe still
       needs, however short that stripe is.
   * - Configuration packet and NoC reset
     - A configuration packet still in the input FIFO or the decoder when the
       NoC reset is asserted is lost, and the pending copy keeps its earlier
       contents. After a NoC reset the host sends the next stripe's
       configuration again.
   * - Beat in flight at a reset
     - A beat that the NoC holds with ``in_valid`` at 1 through a reset is
       accepted once ``in_ready`` rises, and discarded unless it carries
       ``in_first``.
   * - Tile with no window in a channel
     - The tile gets one null window with ``wgt_last`` for each group, frees
       the group's slot and returns its credit like any other tile, so the
       broadcast never waits on it.
   * - Activation broadcast and credits
     - A group is sent only when every tile holds an activation credit. A credit
       that returns in the same cycle as a group is sent is counted.
   * - Weight windows and credits
     - Each tile's weight reader sends a window only with a weight credit in
       hand, independently of the other tiles.
   * - Drain beats and credits
     - The tile sends a sum only with a drain credit in hand. A credit that
       arrives in the same cycle as a sum is sent is counted.
   * - Output FIFO full
     - The drain stops through the credits. No sum is lost.
   * - Input beat in the first cycle after reset
     - Accepted, if ``in_ready`` is 1 in that cycle.
