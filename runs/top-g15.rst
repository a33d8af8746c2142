Top to global route with M8 pairs every 7.04 um and grouped far flops
=====================================================================

top-g15 and top-g16 take the top from its floorplan to global route in build folders of their own
(``build/top_x01``, ``build/top_x02``), from the same synthesis as top-r03 (48,720 cells), with the
next-run flow of commits acf8318 to 3d4c05b (tie cells per load, ``test_mode``'s net repaired, a
25% slew and capacitance margin at global route, and a 320 ps transition limit for the whole
design in the top's SDC) and a new M8 pattern (flow 3375435). Six threads for top-g15 and four for
top-g16, beside other runs. Placement is the same in both and the same as in top-g13: setup
+104.4 ps after placement, 40 tie-high and 7 tie-low cells.

Cause of the overflow of top-g13
--------------------------------

The tile's abstract has its VDD and VSS pins as full-height M5 straps every 5.4 um (18 of each net),
and M1 to M5 are obstructions over the whole tile, so M6 is the only horizontal layer that nets can
take across a tile. Every M8 line that crosses a tile drops a stack onto each strap of its net, and
the stack's M6 pad closes the M6 tracks in the line's band across the whole tile. VSS-VDD pairs
every 3.334 um (top-g13) closed about 1.9 um of every 3.334 um, over half of M6 there, against
about a quarter for the three-line straps of top-r03. The 320 ps limit then added the repeaters
whose nets cross ``u_tile0`` and the route overflowed there.

The new pattern
---------------

The IR trials of top-p14 showed that what matters for sign-off's IR check is a stack of each net
close to each tile's feed points, the centres of its M5 pin rectangles: the middle of each strap
(y 59.4 um in the die) and its end stubs on the tile's edges (y 2.172 and 116.628 um). These rows
are 57.228 um apart. ``flow/top/pdn.tcl`` now lays the pairs every 7.04 um from 1.42 um above the
core's lower edge (0.78 um): the first pair lies just inside the tiles' lower edge (VSS from
2.2 um), the ninth straddles the middle row (VSS centred at 58.82 um, VDD at 59.92 um) and the
seventeenth lies just inside their upper edge (VDD up to 116.54 um). Every feed then has a stack of
each net within 1.5 um of M5.

A first try (pairs every 7.154 um, the VSS line centred on each row) was stopped after the floorplan:
its VSS line over the tiles' upper edge overlapped the straps by 0.30 um, and pdngen removed those
72 stacks (PDN-0195); the VDD line of that pair lay beyond the tiles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Global route
     - top-r03's tree and route (flow 6189d66, rebuilt here)
     - top-g15
     - top-g16
   * - M6 capacity after adjustment
     - 861,103
     - 874,007
     - 874,007
   * - Extra iterations, overflow
     - 16, none
     - 11, none
     - 14, none
   * - Setup / hold after repair
     - +30.5 / +9.5 ps
     - +26.6 / +10.0 ps
     - +30.7 / +10.1 ps
   * - Pins over 320 ps (timing session, the next run's SDC)
     - 415
     - not run
     - 1 (``_82631_/A``, 389 ps, a drain output net of 9 loads)
   * - Tile clock pins at SS
     - 309.4 / 333.7 / 352.5 / 345.4 ps
     - 317.2 / 321.6 / 337.0 / 329.6 ps
     - 317.9 / 320.8 / 346.6 / 347.6 ps
   * - Both levels, flow's report (SS, FF)
     - 119.6, 92.5 ps
     - 123.4, 81.8 ps
     - 126.1, 92.7 ps

With the new pattern the grid leaves more M6 to the router than top-r03's straps did, and the
slew limit and the repair margins route without overflow. The trunk to the tiles no longer detours
as in top-g12 (tile pins 311 to 432 ps there).

Far flops (top-g16)
-------------------

The latest registers of the top, at both stages, are the 24 ``wgt_col`` and ``wgt_row`` registers of
``g_wgt[1].u_wgt_reader`` and 31 more of its window gate, placed at x 157 to 160 um, beside
``u_tile0``'s west edge, about 100 um from their clock gate, which sits at x 259.8 um between
``u_tile0`` and ``u_tile1``. The tree stage gave each of these 55 flops a BUFx4 of its own on the
gate's output net (top-g15), so the gate drove 55 long wires; at global route they arrived at 645 to
647 ps at SS, 40 ps after the rest of their tree. top-g16 groups the far flops of a feed net, up to
the builder's cluster size (12) within its cluster diameter (10 um), with one buffer a group: 7
buffers for the 59 far flops. At the tree stage the flow's report then fell from 100.8 to 64.5 ps
across both levels at SS.

At global route the gain is gone: the groups arrive at 641 to 656 ps. A timing session on both
stages' databases shows why: the gate's output arrives 48 ps later on global-route parasitics than
on the tree stage's estimate (505.6 against 457.2 ps), and the 100 um from the gate to the groups'
buffers takes 53 ps there against 24 ps in the estimate. The grouping stays, since it takes 52 long
clock wires off the gate's net; what is left is to keep these registers near their gate or to give
the group a gate of its own, which is not done.

Open
----

- Hold at FF: the endpoint that missed by 7.0 ps in top-r03 (``g_requant[2]`` entry registers) had
  +16.8 ps on top-r03's global-route database, so the repair margin (10 ps) would have to rise by
  some 25 ps to cover it; not done.
- IR: the new pattern is judged by sign-off's IR check once routed.

top-g16 was carried on through detailed routing as top-r04 (runs/top-r04.rst).
