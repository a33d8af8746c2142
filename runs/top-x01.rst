Top clock at global route on the stand-in tile: far flops
==========================================================

top-x01 ran the top from synthesis to global route with the tile's stand-in views
(``make top-global-route TILE_STANDIN=1``, own build folder, six threads, RTL 312cb5c, flow
08134e7) while the tile itself was rebuilt. It was run to find why the top's clock spreads
between the tree stage and global route (top-g05), which the tree stage's placement
parasitics do not show. Its tile views are not the tile's, so its tile figures are not
sign-off figures; the top's own tree is the same as in the real flow.

Figures
-------

The clock report of each stage (``5_1_grt.log``, ``4_cts.log``)::

    4_cts    slow core_clk registers 9297 insertion_mean_ps 589.7 min_ps 567.9 max_ps 639.8 spread_ps 71.9
    5_1_grt  slow core_clk registers 9297 insertion_mean_ps 607.5 min_ps 584.7 max_ps 710.1 spread_ps 125.4
    5_1_grt  slow core_clk both_levels min_ps 558.4 max_ps 710.1 skew_ps 151.6 tile_registers 558.4 to 586.3

The registers' arrivals on global-route parasitics, in 10 ps bins at SS: 9,271 of the 9,297
lie from 580 to 629 ps, and 26 lie above 640 ps. Those 26 sit on two leaf nets, each of which
also carries one flop far from the others::

    g_wgt[1].u_wgt_reader.rdv_first   710.2 ps  159.5 um from its leaf buffer (others within 5 um)
    tile_idle_landed[1]               658.1 ps   60.0 um from its leaf buffer
    drn_data[32..51]                  648 to 650 ps, the flops beside that buffer

On ``rdv_first``'s net the BUFx8 drives 45 fF, its output slews at 78.5 ps and the far pin
at 231 ps, with 74.7 ps of wire delay. The tree stage estimates that wire as M5 along a
Steiner tree and saw the flop at most 640 ps. The far flops come from two places:
``tile_idle_landed[1]`` was left on a trunk net by the builder and then moved to the nearest
leaf net of its tree, 65 um away, and ``rdv_first`` was put on a leaf net by the builder
itself.

The tile trunk, compared pin by pin on placement and global-route parasitics in one session,
grows by 4 to 5 ps a 108 um hop (``u_tile0/core_clk`` +3.5 ps, ``u_tile3/core_clk``
+18.1 ps), so the tiles' pins spread by 15 ps more at global route than at the tree stage.

Fix
---

``flow/top/cts.tcl`` now checks every flop of every tree after the builder: a flop on a trunk
net, or one more than 50 um from its leaf buffer, moves to the nearest leaf net of its tree
within 50 um, and otherwise gets a BUFx4 of its own beside it, fed by the nearest trunk net,
which the leaf balance then delays like any other early group. The builder's leaf nets reach
up to 40 um from their buffers here.

The same stand-in run was repeated with the fix from the tree stage on (top-x01b). 10 flops
moved to a nearer leaf and 15 got buffers of their own (``tile_idle_landed[1]`` at 65.2 um,
four ``wgt_live`` flops at 124 um and ten ``wgt_col`` flops at 119 um, all on
``g_wgt[1].u_wgt_reader``'s trees).

.. list-table::
   :header-rows: 1

   * - Figure (core clock, SS)
     - top-x01
     - top-x01b
   * - Top registers at the tree stage, spread
     - 567.9 to 639.8 ps (71.9)
     - 567.9 to 612.2 ps (44.3)
   * - Top registers at global route, spread
     - 584.7 to 710.1 ps (125.4)
     - 587.6 to 656.5 ps (68.9)
   * - Both levels at global route
     - 558.4 to 710.1 ps (151.6)
     - 559.0 to 656.5 ps (97.5)
   * - Both levels at global route, FF
     - 332.2 to 438.2 ps (105.9)
     - 334.1 to 394.5 ps (60.5)

The latest registers at global route are now whole leaf groups rather than single far flops:
the output drain registers (``drn_data[32..51]``, 638 to 646 ps), whose split buffers the leaf
balance cannot make earlier since it only adds delay. That remains open.
