Top from synthesis to detailed routing on the signed-off tile
=============================================================

top-r02 builds the top from a clean build folder on the views of tile-r04 (``make
top-route``, then ``make top-views``, eight threads, RTL 312cb5c, flow 22c65b5), with the
far-flop fix of top-x01 in the tree stage. Its tree stage is top-c04 and its global-route
stage top-g07. It is the first top routed to the end.

Tree stage (top-c04)
--------------------

The far-flop step moved 65 flops to a nearer leaf and gave 54 flops buffers of their own, 32 of
them ``wgt_value`` flops of ``g_wgt[1].u_wgt_reader`` 57 to 72 um from their leaf buffer.
Scan reordering and repair then ran as in top-c03::

    slow core_clk registers 9297 insertion_mean_ps 521.0 min_ps 500.5 max_ps 567.3 spread_ps 66.8
    slow core_clk both_levels min_ps 483.2 max_ps 567.3 skew_ps 84.1 tile_registers 483.2 to 542.0
    [INFO RSZ-0032] Inserted 3706 hold buffers.
    worst slack max 45.65
    worst slack min 9.15

Global route (top-g07)
----------------------

No overflow after 13 extra iterations (M2 32.2%, M3 29.1%, M4 22.6%, M5 11.2%, M6 16.0%,
M7 1.3%), 537,432 um of wire. Repair added 28 buffers and 264 hold buffers::

    slow core_clk registers 9297 insertion_mean_ps 533.7 min_ps 511.1 max_ps 599.7 spread_ps 88.6
    slow sce_tile u_tile0/core_clk arrival_ps 313.1 ... u_tile3/core_clk arrival_ps 300.0
    slow core_clk both_levels min_ps 479.4 max_ps 599.7 skew_ps 120.4 tile_registers 479.4 to 545.4
    fast core_clk both_levels min_ps 291.9 max_ps 361.9 skew_ps 70.0 tile_registers 291.9 to 342.5
    worst slack max 30.78
    worst slack min 9.63

The "both levels" figure of this report takes the tiles' registers from the timing view's
minimum and maximum clock tree paths (179.3 and 232.3 ps at SS), which carry the 5% OCV, so it
overstates the tiles' own spread (25.4 ps flat). The flat measurement after extraction is below.

Detailed routing
----------------

Detailed routing took 3 h 05 min on eight threads (23 GB at its peak) and ended clean after
eight iterations, with no antenna violation left::

    [INFO DRT-0199]   Number of violations = 17932.    (iteration 0, 51 min)
    [INFO DRT-0199]   Number of violations = 2192.     (iteration 1, 69 min)
    [INFO DRT-0199]   Number of violations = 1387.     (iteration 2, 39 min)
    [INFO DRT-0199]   Number of violations = 46.       (iteration 3, 18 min)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    Total wire length = 438096 um.

After iteration 0, most violations were on M2 (end-of-line keep-out 3,957, recheck 3,089,
shorts 1,654). Iteration 1 alone took longer than the whole tile's flow.

Late registers at global route
------------------------------

Where the top's late registers come from, read from the same database in a session of its
own (placement against global-route parasitics; 9,297 registers, 10 ps bins at SS)::

    510: 121   520: 2432   530: 5737   540: 877   550: 70   560: 28   580: 9   590: 17   600: 4   610: 2

- Six ``wgt_row``/``wgt_col`` flops of ``g_wgt[1].u_wgt_reader`` at 610 ps. They shared a leaf
  net with one of the builder's dummy inverters (``clkload400``), so the split step put them
  behind a buffer of their own, one stage later than the leaves around them.
- The far flops of top-c04 at 589 to 592 ps. Each BUFx4 is fed from the nearest trunk net over
  a long wire, which makes them late, not early, so the leaf balance cannot reach them.
- Output drain registers (``drn_data``) at 564 to 588 ps, on leaves of the register tree.

That session also routed the design again from scratch, and its trunk to the two east tiles
took a detour: ``clkbuf_tile_trunk_3_net`` got 282.7 um of wire for a 107 um hop (M5 81.5 um,
M6 116.9 um, M7 70.1 um), and ``u_tile2/core_clk`` and ``u_tile3/core_clk`` came out 68.5 and
61.1 ps later than on placement parasitics, where the stage's own route had them within
13 ps. This is the spread that top-g05 saw. The trunk's delay thus depends on how the global
router happens to cross the tiles on M6, and the stage does not hold it.

Trials beside the route (not in the flow)
-----------------------------------------

While top-r02 was routed, a copy of its placement went through the tree and global-route
stages again (top-c05, top-g08, own build folder, six threads) with two more changes to the
tree stage: the builder's 843 dummy inverters (``clkload*``) removed, and each leaf net's far
flops grouped on one buffer at their centre, fed from the tree's root through a second buffer
beside the root's driver. With the dummies gone, only one net needed a split buffer (652 in
top-c04).

.. list-table::
   :header-rows: 1

   * - Figure (core clock, SS)
     - top-c04 / top-g07 (in the flow)
     - top-c05 / top-g08 (trial)
   * - Top registers at the tree stage
     - 500.5 to 567.3 ps (66.8)
     - 492.5 to 539.9 ps (47.4)
   * - Both levels at the tree stage
     - 84.1 ps
     - 58.9 ps
   * - Top registers at global route
     - 511.1 to 599.7 ps (88.6)
     - 503.2 to 625.5 ps (122.3)
   * - Tiles' clock pins at global route
     - 300.0 to 313.1 ps
     - 320.1 to 359.5 ps
   * - Both levels at global route
     - 120.4 ps
     - 126.2 ps
   * - Setup / hold after repair at global route
     - +30.8 / +9.6 ps
     - +31.2 / +10.0 ps

The tree stage improved, but global route undid it: the trunk to the east tiles took a detour
again (``u_tile2`` 39 ps after ``u_tile0``), and a new late group reached 625.5 ps, which was
not traced. The change is not in the flow.

A third session on top-g08's database measured what a swap of threshold voltage does to the
tile delay chain without moving any cell (after a fresh global route, whose trunk put
``u_tile3`` 81.8 ps after ``u_tile0`` at SS)::

    vt: before      u_tile0/core_clk 311.1/182.0 ps (SS/FF)
    vt: 8 cells to RVT   u_tile0/core_clk 360.0/197.8 ps
    vt: 8 cells to SLVT  u_tile0/core_clk 284.1/173.2 ps

So one BUFx2 of the chain moves its tile by about +6.1 ps (RVT) or -3.4 ps (SLVT) at SS and a
third of that at FF, with no legalization and no new routing. The trunk's detours move SS and FF
by about the same amount, so a swap alone cannot balance both corners.

A second trial (top-c06, top-g09, from the same placement, the flow's tree stage otherwise
unchanged) moved the trunk off the tiles' pin band: its buffers stood at y = 107.48 um, half
way between the tiles' highest signal pin (96.1 um in the tile) and their top edge, and each
tile's buffer at its clock pin was fed down the channel.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - top-g07 (trunk at the pins' height)
     - top-g09 (trunk above the pin band)
   * - Tiles' clock pins at the tree stage
     - 303.9 to 309.7 ps
     - 343.5 to 359.7 ps
   * - Tiles' clock pins at global route (stage's own route)
     - 300.0 to 313.1 ps
     - 365.2 to 378.0 ps
   * - Tiles' clock pins after a fresh global route in another session
     - 308.2 to 372.8 ps
     - 367.8 to 404.9 ps
   * - Top registers at global route
     - 511.1 to 599.7 ps (88.6)
     - 567.7 to 670.7 ps (103.0)
   * - Both levels at global route (flow's report)
     - 120.4 ps
     - 126.2 ps

The trunk still took detours in the fresh route, this time around the tiles rather than over
them: ``clkbuf_tile_trunk_3_net`` got 179.6 um for its 107 um hop, 111.7 um of it on M4 in
the 2.16 um strip between the tiles and the die's north edge and 67.8 um on M5. Moving the
row is therefore not enough; the trunk's nets need a layer range of their own (M6 across the
tiles) or wires laid before global routing. The tree stage has no command for a per-net
layer range in this OpenROAD (``set_routing_layers`` sets one range for every clock net),
and that is the next step. The change is not in the flow.

Final database
--------------

``make top-views`` ran the final stage (fill, extraction, GDS merge, the reports of each mode
and corner in a session of its own) and then stopped on the stage-margin check, so the top's
hand-off views were not written and its final stamp is missing. The layout picture
(``runs/top-r02.png``) was drawn afterwards by the same script.

.. list-table::
   :header-rows: 1

   * - Flow's report on extracted parasitics
     - setup WNS / TNS
     - hold WNS / TNS
   * - func, SS
     - -102.2 / -247.5 ps
     - +20.8 ps
   * - func, FF
     - +69.7 ps
     - -13.4 / -123.9 ps
   * - shift, SS
     - -1913.4 / -30864.9 ps
     - -341.5 / -3525.2 ps
   * - shift, FF
     - -1523.3 / -25146.8 ps
     - -215.5 / -3480.8 ps

Stage margin: 8 of 45,844 endpoints that met 30 ps at global route fail after extraction::

    stage_margin: FAIL slow u_tile3/scan_in[0] 42.2 ps at global route, -102.2 ps extracted
    stage_margin: FAIL slow u_tile3/scan_in[1] 35.7 ps at global route, -96.1 ps extracted
    stage_margin: FAIL slow g_requant[2].u_requant.biased[10]$_DFF_P_/D 53.0 ps at global route, -17.7 ps extracted
    (five more ``biased`` bits of the same requantizer, -3.7 to -8.6 ps)

- The worst functional setup paths end at ``u_tile3``'s scan inputs, which the tile's timing
  view times against its clock in every mode. They run from the west block to the far tile
  and lost 144 ps between global route and extraction. Not yet traced.
- The fast-corner hold misses end at ``wgt_row`` and ``wgt_col`` flops of
  ``g_wgt[1].u_wgt_reader``, the far flops of top-c04 that came out late.
- In shift mode the worst paths start at the reset ports: ``core_rst_n`` to
  ``u_out_fifo.u_sync_read_pointer.stage1[*]`` under the 1 ns ``set_max_delay`` between the
  clocks, with the port's 2 ns input delay (-1913.4 ps), and the reset ports to the
  synchronizers' first stages for hold (-341.5 ps). The shift-mode constraints let the
  crossing exception and the reset ports' input delay meet; that is a constraint fault, not
  yet fixed.

Own checks on the final database (run by hand with the commands of ``flow/own.mk``, since
its targets wait for the final stamp):

- RC table against OpenRCX on 57,276 routed nets: M3 and M5 pass, M4 C 0.917 (median
  0.898), M6 C 1.308 (median 1.206), M7 C 0.820; M2 has fewer than 10 nets that qualify.
  M6 and M7 still carry the platform's values, fitted on no design here, and M4's C differs
  from the tile's fit.
- Flat timing stopped on its own parasitics check (4 partially annotated drivers, all clock
  buffers of ``g_wgt[1].u_wgt_reader``'s trees, beside 1,519 drivers without loads, the
  builder's dummy inverters), so no flat figure was produced.

Sign-off runs
-------------

``signoff run signoff/sce_top.toml -j 8 --record`` (top-so01) on the final database. The
checks that failed, in the order they ended::

    FAIL  structure    fail drivers: 3 nets with drivers that can fight ...: scan_out[10], scan_out[8], scan_out[9]
    FAIL  electrical   fail slew/func/SS: 263 pins over; worst _62587_/A 0.6517 ns (at most 0.32)
                       fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[10], scan_out[8], scan_out[9]
    FAIL  slack        fail setup/func/SS: -0.10284 ns, scan_in[6] to u_tile3/scan_in[0]; 8 of 22775 endpoints miss
                       fail hold/func/FF: -0.013437 ns, ... to g_wgt[1].u_wgt_reader.wgt_col[4]$_DFF_P_/D; 28 of 22771 endpoints miss
                       fail setup/shift/SS: -1.9135 ns, core_rst_n to u_out_fifo.u_sync_read_pointer.stage1[2]$_SDFF_PN0_/D
                       fail removal/shift/SS: -0.34763 ns, noc_rst_n to u_noc_reset_core.u_stage1/RESETN
                       fail hold/shift/SS: -0.24075 ns, core_rst_n to u_sce_ctrl.active_shift[9]$_SDFF_PN0_/D; 1567 endpoints
    FAIL  crossings    fail unlisted/func: 3105 crossings with no [[crossing]] entry
    FAIL  equiv        fail registers: 142 of 10894 registers' next states differ from the synthesised netlist
    FAIL  gatesim      12 of 24 items passed (every case fails on the final netlist)
    FAIL  lvs          fail wells: 932 n-wells reach no tap (fill every row): 507.897,87.75 um, 400.329,87.75 um, ...
    FAIL  rtl          fail registers: 2328 of 11002 registers' next states differ from the RTL
    ERROR power, ir    the workload case fails on the final netlist, so there is no activity
    FAIL  drc          fail rule/M6.W.2: 426 of 'Max. vertical width of M6 : 640nm' at (33.75, 30.24) ...
                       fail rule/V7.M7.EN.1: 98 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                       (the deck ran on 144 of the die's 720 windows)
    PASS  mutants, coverage, bench, macros, routing, clocks, constrained, sdc, exceptions, corners, parasitics, grid, placement, design, size, lock
    SIGNOFF FAIL sce_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, lvs, slack, electrical

The DRC markers sit where the M5 straps (5.4 um pitch from 1.35 um) cross the M8 straps: the
via stacks that pdngen builds from M5 to M8 leave pads on M6 and M7 as tall as the 1.6 um M8
strap, over M6's 0.64 um maximum width. The grid needs narrower stacks there.

Two faults of the flow lie behind structure, equiv, gatesim and rtl:

- The top's RTL ties ``scan_out`` low, so synthesis named the constant-0 net after the port
  bits ``scan_out[8]`` to ``[10]``. Once the chains drive the ports, that net still feeds
  constant inputs (the tiles' ``act_col[0]``, some ``u_act_reader`` and ``u_in_fifo``
  registers), and ``write_verilog`` prints its name unescaped, as the port's bit, so the
  netlist joins the constant to the chain's output. The final stage now renames any net that
  is named after a port it does not connect to (``flow/top/final.tcl``)::

      final: net scan_out[8] renamed tied_scan_out_8

- The scan reorder after the tree (``flow/top/scan_reorder.tcl``) moved each of those three
  ports onto its new chain end's net, so the port is driven straight by a flop and its output
  buffer drives nothing. That is the ``port_buffers`` miss; it needs the top rebuilt from the
  tree stage and is open.

The final stage was run again with the rename on a copy of the routed database
(``make do-top-final`` in its own build folder; same timing reports, same stage-margin
failures), and the checks it touches were run on it (top-so02, top-so04), and crossings on
the listed entries (top-so03)::

    top-so02  structure   6 of 7 (only the stale pending row for drivers)   equiv  PASS 6 of 6   gatesim  PASS 24 of 24
    top-so04  rtl         PASS 6 of 6                                       lvs    FAIL wells, as in top-so01
    top-so05  power       PASS 4 of 4 (311.2 mW, 301.8 mW of it in macros and tiles)
              ir          fail drop/VDD: 6.1534 % (at most 2), 43.1 mV at u_tile2 (427.764, 59.4)
                          fail drop/VSS: 9.7084 % (at most 2), 68 mV at u_tile3 (535.14, 59.4)

The project's scan shift simulation ran on the netlist before the rename: the tiles' chains
through the top (0 to 7) pass, and the top's own chains 8, 9 and 10 fail, their first known
output one shift late (4,647 for 4,646 flops) with 11, 7 and 12 of 16 bits right. It was not
run again on the renamed netlist in this session.
    top-so03  crossings   PASS 8 of 8 (the six [[crossing]] entries now in signoff/sce_top.toml)

The crossings were not listed in ``signoff/sce_top.toml`` before this run. They are the ones
the plan allows (``doc/plan.rst``, sections Clocks and Resets): the FIFOs' Gray pointers and
the ready level through ``sync_2ff``, the raw resets into the close copies, the reset chain,
and the FIFO words read behind the synchronized pointers.

Flat timing on the renamed netlist
----------------------------------

``scripts/flat_timing.tcl`` with both netlists (the final stage's copy with the net-name
fix, and the tile's) and their SPEF files, one corner per session::

    SS  setup wns_ps -317.4 tns_ps -847.2
        boundary into u_tile3: slack_ps -317.4 from scan_in[7] to u_tile3/u_act_buffer.g_entry[1].entry[23]$_DFF_P_/SI
        arrivals top: pins 9303 min_ps 488.9 max_ps 598.1 spread_ps 109.2
        arrivals u_tile0..3: 505.6 to 568.4 ps, 25.4 ps within each tile
        skew FAIL (spread 109.2 ps, limit 100 ps)
    FF  arrivals all: pins 27651 (70 macro) min_ps 281.1 max_ps 377.1 spread_ps 96.0
        skew PASS (spread 96.0 ps, limit 100 ps)
        hold FAIL (wns -13.4 ps)

The top's own registers span the whole spread at SS; the tiles lie inside it.

The scan shift simulation on the renamed netlist passes every chain::

    8   4646        4646    16/16     4646/4646   PASS
    9   4645        4645    16/16     4645/4645   PASS
   10   1585        1585    16/16     1585/1585   PASS
   11 passed, 0 failed

Its self-test (a cut chain must fail) was not run on this netlist.
