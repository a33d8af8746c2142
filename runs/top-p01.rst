Top floorplan and placement
===========================

The top's floorplan is derived from the tile's abstract. The die is as tall as the tile
with up to 6 um above and below it, but never taller than two RAMs with three channels of
at most 12 um (2 x 42 + 3 x 12 = 120 um), and five times as wide. The logic block takes
40 um at the west edge, and the seven channels between the RAM columns and the tiles share
the rest up to 11.57 um each (12 um less one step of the 0.432 um placement grid), beyond
which the logic block grows. With the tile's outline of 100.98 um square the die is
561.6 x 112.32 um and the channels are 9.65 um wide. The widest gap, checked by
``flow/top/floorplan.tcl`` against the 12 um limit, is 12.0 um between the RAMs of a column.
The runs below came from ``make top-place``, or from ``flow/top/place.tcl`` run by hand on
a copy of the floorplan where a setting was tried. Timing is at SS with ideal clocks and
``constraints/sce_top_func.sdc``, as ``flow/top/report.tcl`` reports it.

Outline against the tile
------------------------

The first tile outline was 112.2 x 112.3 um. With 6 um above and below, the die became
125.28 um tall and the floorplan check stopped (top-f01)::

    Error: floorplan.tcl, 161 channel south of g_wgt\[0\].u_wgt_store.u_sram.u_macro is 15.120 um wide

Two RAMs and three channels of 12 um reach only 120 um, so the die height is now capped
there and the margin around the tiles shrinks instead. At that height the 5:1 strip had
too little room for the top's cells of top-s02 (74,003 cells)::

    [ERROR GPL-0301] Utilization 111.275 % exceeds 100%.

The plan's limit of about 108 um for the tile therefore holds, and the tile flow has since
come down to 100.98 um. With the 100 um stand-in, top-p01 placed top-s02 at 88% of the
free rows, and its first timing-driven pass had not ended after 23 minutes, so we stopped it.

Die-wide nets
-------------

top-p02 (top-s02 on a 107 um stand-in, plain global placement) ended at -514.6 ps with
2,957 failing endpoints. Apart from the requantizers, most of them began at the core
domain's reset synchronizer, whose synchronous reset reaches every core flop::

    Startpoint: u_core_reset_core.u_stage2
    Endpoint: u_out_fifo.u_sync_read_pointer.stage1[2]$_SDFF_PN0_
         1   52.6   29.7   91.2  627.1 v wire1488/Y (BUFx16f_ASAP7_75t_SL)
         2    3.8   38.1  221.1  848.2 v wire1486/Y (BUFx16f_ASAP7_75t_SL)
                                 -216.9   slack (VIOLATED)

The 20 buffers on such paths were mostly ABC's fanout buffers, placed with no regard to the
strip's length. The floorplan now removes them, so that repair builds the trees from the
placement, and global placement is timing-driven. The same run showed that the bound on
the synchronizers' first stages also covered their reset paths inside the domain, so each
bound now starts from the other clock only.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, tile view
     - Placement
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - top-p02
     - top-s02, 107 um stand-in
     - plain, ABC buffers kept
     - -514.6
     - -390,012
     - 2,957
   * - top-p03
     - top-s03, 107 um stand-in
     - timing-driven, ABC buffers removed
     - -215.2
     - -3,140
     - 53
   * - top-p04
     - top-s04, tile abstract 107.3 um
     - plain, ABC buffers removed
     - -346.9
     - -53,345
     - 774
   * - top-p05
     - top-s05, tile abstract 100.98 um
     - timing-driven, ABC buffers removed
     - -207.2
     - -9,926
     - 171
   * - top-p07
     - top-s05 again, tile abstract 100.98 um
     - as top-p05, final constraints
     - -204.7
     - -5,523
     - 84

top-p04 also failed on the NoC side, because the RTL had renamed the FIFO words to
``g_row[i].word`` and the bound on them matched nothing. The constraints follow the new
names. Read with the corrected constraints, top-p04 had 390 failing endpoints.

Requantizer
-----------

top-p07 is the flow as it stands (``make top-place``). Of its 84 failing endpoints, 82 lie
inside ``g_requant[t].u_requant`` (t = 1 to 3, worst -204.7, -105.3 and -64.6 ps, the
farther from the logic block the worse) and two inside ``g_wgt[3].u_wgt_reader`` (-0.6 ps).
In top-p05, three weight reader endpoints failed by up to 52 ps, from
``u_sce_ctrl.cfg_kernel``. The requantizer's stages are too deep for 1 GHz, whatever the
placement:

- ``biased`` and ``biased_multiplier`` to ``product_high`` and ``product_low``: a 33 x 8
  signed multiply in one cycle, 932 ps of logic on the synthesized netlist before
  placement (``g_requant[2].u_requant.product_high[39]``, 22 ps of slack with no wires).
  In top-p05 it is the worst path, with 28 gates and 5 buffers::

      Startpoint: g_requant[3].u_requant.biased_multiplier[13]$_DFF_P_
      Endpoint: g_requant[3].u_requant.product_high[40]$_DFF_P_
                                 -207.2   slack (VIOLATED)

- ``channel`` and ``buffer_read`` to ``biased``: the channel select fans out to the 4:1
  bias mux and the 8:1 drain buffer mux, and a 33-bit add follows that ABC maps as a
  ripple of MAJ cells. In top-p04 the select alone passed 13 buffers, and the add 13 MAJ
  cells among 20 gates::

      Startpoint: g_requant[3].u_requant.channel[0]$_SDFFE_PN0P_
      Endpoint: g_requant[3].u_requant.biased[31]$_DFF_P_
                                 -346.9   slack (VIOLATED)

ABC's area script maps these for delay. With ``TOP_ABC_AREA=1`` and LVT and RVT cells
only (top-s06), the same RTL placed at +2.2 ps with no failing endpoint (top-p06) and
0.2% SLVT cells, but the netlist grows from 45,925 to 57,058 cells without buffers and
ties, over the 48,000 that signoff allows for the planned 32,000. The flow keeps the
default mapping, so the requantizer's pipeline is for the RTL to deepen. With the tile's
later outline of 92.6 x 110.2 um the logic block is 92.6 um wide, the requantizers sit in it,
and the same stage misses by 6.8 ps (top-p08) to 12.2 ps (top-p10, see top-p09.rst).

Not checked
-----------

- Hold and clock skew: the clocks are ideal until the clock tree. The tile's abstract
  gives its outputs a negative clock-to-output (-90 ps) that its clock tree arcs make up
  only with propagated clocks, so the hold figures of these runs mean nothing yet.
- Global routing and congestion in the channels, IR drop, and the deck's rules on the
  grid's stacked vias.
- ``scripts/check_floorplan.py`` traces only chains made of flops, so it does not yet cover
  the top, whose chains 0 to 7 pass through the tiles.
