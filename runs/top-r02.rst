Top from synthesis to detailed routing on the signed-off tile
=============================================================

top-r02 builds the top from a clean build folder on the views of tile-r04 (``make
top-route``, eight threads, RTL 312cb5c, flow 22c65b5), with the far-flop fix of top-x01 in
the tree stage. Its tree stage is top-c04 and its global-route stage top-g07. Its detailed
routing was still running when this record was first written.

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
