Top clock tree: sized split buffers, delay chains in a row, tree locked for repair
==================================================================================

top-c02 rebuilt the top's clock tree and its repair (``make top-cts``, eight threads) on the
placement of top-p12 (RTL 312cb5c, views of tile-r03) with three changes from top-c01:

- Registers that share a leaf net with clock gates or tree buffers get a buffer of their own
  (655 nets). It was a BUFx4 at the first register's place; it is now sized by the register
  count (BUFx4 up to 4, BUFx8 up to 16, BUFx12f above) and placed at the registers' centre. In
  top-c01 a BUFx4 of this kind took 57.6 ps at FF and its far register a further 27.2 ps.
- The delay buffers that balance the leaves are laid out in a row west of their driver instead
  of on one point, so legalization moves them little.
- After the balance, every clock buffer and clock net is dont-touch and every tree cell is
  FIRM, so that repair cannot resize the tree and legalization of the hold buffers cannot move
  it (the failure of top-g04). Clock gates stay free to resize, since a dont-touch gate stopped
  ``repair_design`` from buffering its enable (RSZ-3006, first try of this run).

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - top-c01
     - top-c02
   * - Top registers at SS, mean and spread
     - 524.8 ps, 496.9 to 580.4 (83.4)
     - 520.8 ps, 500.5 to 550.6 (50.1)
   * - Top registers at FF, spread
     - 77.8 ps
     - 45.4 ps
   * - Both levels at SS, registers' spread
     - 97.2 ps
     - 67.4 ps
   * - Leaf groups after the last balance pass, SS
     - 413.3 to 480.9 ps
     - 403.8 to 454.0 ps
   * - Setup / hold before repair
     - -96.5 / -81.6 ps
     - -81.7 / -76.3 ps
   * - Setup / hold after repair
     - +8.0 / -49.9 ps
     - +44.8 / -28.5 ps
   * - Hold buffers (margin 15 ps in top-c01, 10 ps in top-c02)
     - 12,414
     - 10,175

Repair still found 10,088 endpoints within the hold margin, nearly every register. The worst
are scan links (``u_out_fifo.g_row[6].word[14]$_DFF_P_/SI``). A link between flops under
different leaf buffers shares its clock path only down to a branch point about 250 ps above the
leaves at FF, and the 5% OCV on the rest costs it about 25 ps, more than a direct QN-to-SI path
gives. The chains were stitched by location before the tree existed, so most links are of this
kind. top-c03 reorders the chains by leaf group after the tree.

top-c03: chains reordered by leaf group
---------------------------------------

top-c03 kept the tree of top-c02 and reran its repair with the chains reordered
(``flow/top/scan_reorder.tcl``). Each chain keeps its flops and the order in which its leaf
groups first appear, and runs through each group's flops together::

    scan_reorder: chain 8, 4646 flops in 536 leaf groups, 3882 links changed
    scan_reorder: chain 9, 4645 flops in 565 leaf groups, 3814 links changed
    scan_reorder: chain 10, 1585 flops in 196 leaf groups, 1442 links changed

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c02
     - top-c03
   * - Endpoints within the 10 ps hold margin
     - 10,088
     - 3,074
   * - Hold buffers
     - 10,175
     - 3,656
   * - Setup / hold after repair (placement parasitics)
     - +44.8 / -28.5 ps
     - +45.6 / +9.2 ps

The worst hold before repair became -91.3 ps: the links between groups are longer now and
some cross from a late group to an early one. Repair met them all but a few endpoints within
1 ps of the margin. The reordered listing is ``scan_chains_cts.txt`` in the top's reports,
which the top's scan shift reads.
