Bangka-SCE design review
========================

The Bangka-SCE plan was reviewed against the requirements before design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with a failing
case, and its fix is now part of the plan.

The last column names the run or check that covers the finding. Bench runs are
runs of ``sce_tb`` with their cases in ``tests/cases/``. Entries marked planned
are not yet written, and results are kept in ``runs/`` and in the sign-off
reports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With K = 3 and W = 5 the partner of column 4 (column 6) is out of range,
       so a rule that clears a word after its second half never fires and the
       next stripe outputs the sum of both stripes at column 4.
     - high
     - A word is cleared when its last in-range half is read (half 1 only when
       column 4j + p + 2 is below W).
     - widths (two stripes each at W = 1, 5, 6, 7 and 61)
   * - R2
     - With a single set of settings, a configuration for K = 1 and W = 32
       decoded while the last channel of a K = 3, W = 64 stripe still computes
       changes P, W and the weight decoding mid-stripe, and the host waits for
       128 beats that never come.
     - high
     - Settings go to a pending copy, which becomes active at the start of the
       next stripe once the previous one has left the engine.
     - settings
   * - R3
     - At K = 1 with MaxW = 1 a group lasts 8 cycles but a freed slot takes
       about 11 cycles to refill, so with two slots the array idles 3 cycles in
       11 (73%).
     - high
     - Three group slots per lane.
     - k1 (throughput goal of 90)
   * - R4
     - With K = 3, a lane 0 activation at (1, 4) and a weight at (0, 0), the
       product belongs to column 5 in the odd macro, but a swap by s[0] alone
       sends it to the even macro.
     - medium
     - Lane 0 goes to the macro of parity s[0] XOR P[0].
     - parity (K = 3 and 7, every column parity)
   * - R5
     - With K = 3, W = 16, 9 activations in the busier lane and MaxW = 5, the
       last group has one beat and needs a window per cycle, but a link with one
       weight per beat takes four beats a window, so the channel costs 60 cycles
       instead of 45 (75%).
     - medium
     - One whole window per beat, and eight windows of buffering in the tile.
     - short_groups (throughput goal of 90)
   * - R6
     - A core reset asserted at 0.1 ns reaches the NoC side only at 5.0 ns, so
       beats taken at 3.75 and 5.0 ns are lost, and a 0.9 ns pulse is never
       sampled there, so the core's FIFO pointers return to 0 while the NoC
       side's stay at 13 and eight old beats are read again as new packets.
     - high
     - Each reset reaches both domains through an asynchronously asserted,
       synchronously released synchronizer (DFFASRHQNx1, outside the chains,
       bypassed by ``test_mode``), and ``in_ready`` and ``out_valid`` are gated
       by those copies. R12 replaced the asynchronous assertion with a chain
       of synchronizers.
     - resets (each reset alone in mid-traffic, one-cycle and
       shorter pulses, a transfer in the first cycle after release)
   * - R7
     - At power-up ``tile_ctrl`` clears its busy flag on the first reset edge,
       closing the datapath clock gate, so valid bits and the forwarding history
       keep their power-up values and the first group after reset can add
       random products.
     - high
     - The synchronized reset is ORed into every clock gate's enable.
     - four-state Icarus run after reset (``scripts/fourstate.sh``). Gate-level
       runs from random and all-ones starts are not set up.
   * - R8
     - In the 108 um die first planned, two RAM rows of 42 um leave a 24 um
       band between them, and three RAM columns west of tile 0 leave gaps of
       about 19 um, both over the 12 um channel limit.
     - high
     - A logic block about 40 um wide at the west edge, then the RAMs in three
       columns of two (42 + 12 + 42 um), every gap at most 12 um.
     - ``scripts/check_floorplan.py`` (channel widths) and the first synthesis
       record in ``runs/``
   * - R9
     - A ``tile_accum`` needs at least 325 flops (about 117 um2) but a 4 um pin
       channel offers 112 um2, and with the accumulator moved out, the macro's
       145 nets cannot leave the channel mouth on M3 and M5 (six of the eight
       macros).
     - high
     - Pin channels about 6 um wide, each ``tile_accum`` in the middle band at
       its channel's mouth, and the tile outline derived again.
     - global route of the placed tile with no overflow, and the nets counted at
       each channel mouth from the route guides (tile-r01: 102 to 109 on M3, 37
       to 43 on M5, against 166 and 125 tracks)
   * - R10
     - The tile holds at least 4,700 scan flops at 0.36 um2, so an average of
       0.12 um2 per cell would leave 0.060 um2 for each other cell, and at a
       likelier 0.08 um2 the tile is about 100 um square and the 540 um strip
       first planned leaves less than 10 um per channel.
     - medium
     - The outline comes from the first synthesis, and the 5:1 strip and its
       channels are derived from it.
     - first synthesis record in ``runs/`` and ``scripts/check_floorplan.py``
       (utilization, channel widths)
   * - R11
     - The macro views are typical only, and the kit's SS to typical ratio of
       1.5 makes the 218 ps read about 327 ps at SS, so budgets built on the
       240 ps of a 10% derate are up to 87 ps short.
     - medium
     - The macros are derated by the kit's corner ratios (late 1.5 at SS, early
       0.7 at FF), and E2 and E3 are budgeted on that basis.
     - placed timing at SS with the derates in
       ``constraints/sce_tile_func.sdc`` and ``constraints/sce_top_func.sdc``,
       and hold at FF in sign-off
   * - R12
     - A core reset falls while the NoC keeps running. Its NoC copy is asserted
       asynchronously and gates ``in_ready`` directly, so ``in_ready`` can fall
       inside the setup window of the NoC's flop, and a beat can be counted as
       sent that the engine did not take. A NoC reset reaches the core's clock
       gate enables the same way, and a runt pulse on the decoder's gated clock
       can corrupt settings that a NoC reset must keep.
     - high
     - Each reset is captured asynchronously and synchronized on both edges, in
       a chain of three synchronizers: the NoC close copy gates the ports, the
       core copy resets the core, the NoC logic copy resets the NoC side.
     - bench assertions in every run that ``in_ready``, ``out_valid`` and every
       clock gate's enable change only on their clock's edge; resets
   * - R13
     - A core reset alone falls after beat 20 of a 40-beat channel packet while
       the NoC holds beat 21. After the reset the decoder takes beat 21 as a
       header, and the stream has no marker from which it could find the next
       one.
     - high
     - A new input ``in_first`` marks the first beat of each stripe. After
       either reset the decoder discards beats until one with ``in_first``.
     - resets (core reset in mid-packet with the next beat held, NoC reset in
       mid-configuration)
