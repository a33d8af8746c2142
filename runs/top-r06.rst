top-r06: the top on its own RC table, with the trunk routed first and the ECO stage
====================================================================================

top-r06 is the top built by make from its floorplan on tile-r07's views, with every change since
top-r05 in one run:

- its own RC table (rc-c03), and repeaters every 150 um derived from it;
- the tile trunk routed first and alone on M6 and M7, with the tiles balanced on an M6 estimate
  (top-g19's scripts, now in the flow);
- far sinks of the tree within 25 um of their leaf buffer (50 um before), and a copy of the leaf
  buffer beside each clock gate that is farther than that from its own (12 gates, up to 115 um);
- the ECO stage in the chain, on the routed database's extraction (top-e04).

Stages ran on seven threads to global route and ten from detailed route on.

Stage by stage
--------------

.. list-table:: SS setup and FF hold as each stage reports them
   :header-rows: 1

   * - Stage
     - top-r05
     - top-r06
   * - placement (ideal clocks)
     - setup +97.6 ps, hold +11.9 ps
     - setup +105.5 ps, hold +11.7 ps
   * - tree, after repair
     - +66.5 / +8.0 ps, 4,290 hold buffers
     - +70.3 / +7.8 ps, 3,932 hold buffers
   * - global route, after repair and legalization
     - +83.2 / +4.0 ps
     - +66.4 / +0.7 ps
   * - skew across both levels at global route, SS / FF
     - 109.6 / 109.4 ps
     - 73.1 / 76.2 ps
   * - routed, extracted in the ECO stage
     - +30.2 / -10.5 ps (top-e04)
     - +33.6 / -24.4 ps
   * - ECO repair
     - 210 hold and 50 slew buffers (top-e04)
     - 186 hold and 49 slew buffers, 467 nets changed
   * - final stage, func (shift hold at FF)
     - +33.1 / -10.5 ps (-10.5 ps), without the ECO stage
     - +52.9 / +8.5 ps (+11.8 ps)
   * - skew across both levels, final stage report, SS / FF
     - 77.1 / 87.3 ps
     - 91.3 / 91.0 ps

At global route the tiles' clock pins lay within 18.5 ps of each other at SS (273.4 to 291.9 ps).
The top's own registers spread 63.0 ps at SS and 76.2 ps at FF. The latest at FF are the
registers of g_wgt[1].u_wgt_reader's window gate, which come below the mean at SS and last at FF:
their gate hangs 82 to 91 um from its leaf buffer's feed, and that wire does not scale from SS to
FF as the cells do. The leaf balance works at SS and only adds delay, so it cannot take such a
group back at FF.

Hold fell by 25 ps from global route to the routed extraction, against 14.5 ps on top-r05, and the
ECO stage repaired it on the extracted parasitics.

The first detailed route and the ECO's route each took about an hour on ten threads, both with 0
violations and 0 antenna violations. The ECO's own lines::

    worst slack max 33.55
    worst slack min -24.42
    [INFO RSZ-0038] Inserted 49 buffers in 87 nets.
    [INFO RSZ-0032] Inserted 186 hold buffers.
    worst slack max 56.82
    worst slack min 10.02
    eco: 467 nets changed by the repair, 58798 nets routed again

Sign-off
--------

``make top-signoff`` (top-so17) ended SIGNOFF FAIL with 26 checks passing, ``drc``, ``lvs``, ``ir``
(1.645% VDD, 1.735% VSS), ``routing``, ``levels`` and the die-area goal among them. It failed

- ``slack`` and ``clocks`` only on the pending rows for hold at FF and clock slew at TT, under
  which nothing fails any more: setup +52.9 ps at SS, hold +8.5 ps at FF, and clock slew 40.6 ps
  at TT against 60 (62.7 ps on top-r05);
- ``record``, since setup and hold moved from top-so16's figures;
- ``electrical``, on slew, a miss that this run brought in::

      fail slew/func/SS: 24 pins over; worst clkbuf_far_gate_2/A 0.3983 ns (at most 0.32)
      fail slew/func/FF: 54 pins over; worst clkbuf_far_gate_2/A 0.4037 ns (at most 0.32)

  The tree stage put four BUFx16f copies of ``clkbuf_leaf_13_core_clk`` beside far gates of the
  weight readers, fed from that buffer's input net, 82 to 115 um away. The net's slew reaches
  0.40 ns at the copies and 0.38 ns at the leaf buffer. The tree's nets are locked for every
  repair after the tree stage. Before the copies the long wires hung on the leaf buffer itself,
  and the net passed. top-t04 (below) shows that the copies' inputs, not their wires, are what
  the net cannot carry. The scan enable of
  g_wgt[1].u_wgt_reader's window registers reads 0.356 ns. The rest are within 2 ps of the limit.

The list was brought up to date and the run repeated with ``--record`` (top-so18)::

    SIGNOFF OPEN sce_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - top-r05
     - top-r06
   * - RC table (``make rc-top``), C table over OpenRCX
     - M4 0.879, M5 0.897 (FAIL)
     - M2 1.005, M3 1.012, M4 1.037, M5 1.054 (FAIL), M6 0.970, M7 0.971
   * - stage margin, endpoints that met 85 ps and fail
     - 0 of 45,847
     - 0 of 45,843
   * - flat setup at SS
     - -40.4 ps (``scan_in[7]`` into ``u_tile3``)
     - +24.3 ps
   * - flat hold at FF
     - -10.5 ps
     - -4.9 ps (``u_sce_ctrl.tile_rst_n`` into ``u_tile0/rst_n_q``)
   * - flat skew at SS / FF
     - 89.8 / 111.3 ps
     - 123.8 / 100.0 ps
   * - SLVT share
     - 5.4% of 59,830
     - 5.4% of 59,409

The RC table was fitted on top-r05 and reads 1.054 on M5 of top-r06. A fit on one route is exact
for that route, and the next route of the same level moved by up to 5.4% (the tile's M5 by 4.7%
from tile-r06 to tile-r07). The next fit takes each level's two latest routes.

The flat skew has one cause at both corners. The tiles' registers sit later in flat timing than
the tree stage assumed:

=======  ===============  =================  ===================  ===================
Corner   top registers    tiles' registers   tile pins (final)    tile insertion,
                                                                   view arcs, mean
=======  ===============  =================  ===================  ===================
SS       429.0 to 513.7   506.0 to 552.7     269.7 to 288.1       205.0
FF       250.2 to 341.3   307.5 to 350.2     162.5 to 181.3       123.7
=======  ===============  =================  ===================  ===================

The level balance in the tree stage counts each tile's insertion as the mean of its view's
clock-tree path arcs. Flat timing puts the tile's registers 217 to 245 ps (SS) and 145 to 169 ps
(FF) after its pin, about 26 ps and 33 ps more than that mean, so the tiles come late by that much
and the balance cannot see it. The flat hold miss is the same offset, on a top-to-tile path that
the top's timing, through the view, passes. Taking the insertion from the tile's own register
arrivals rather than from the view's arcs is the next change to the tree stage.

``make scan-shift-top`` on top-r06 shifted all 11 chains (11 passed, 0 failed), and its self-test
failed the two broken chains as expected.

The routed top is drawn in ``runs/top-r06.png`` (from the final DEF, so the tiles show as their abstracts), and the tile of
tile-r07 in ``runs/tile-r07.png``.

A first try at the slew miss
----------------------------

top-t04 repeated top-r06's tree and global route (``build/top_t04``, a copy of the stage scripts
outside the flow) with each far gate's copy placed beside the original leaf buffer instead of
beside the gate, so that the long wire hangs on the copy's output. Global route came out better
(setup +85.0 ps, hold +9.9 ps after legalization, against +66.4 and +0.7 ps), but the slew at the
feed net did not fall. With the placement estimate, at SS:

==============================  =========  =========
Pin                             top-r06    top-t04
==============================  =========  =========
``clkbuf_leaf_13_core_clk/A``   186.5 ps   193.3 ps
``clkbuf_far_gate_2/A``         176.7 ps   193.4 ps
``clkbuf_far_gate_3/A``         180.2 ps   193.2 ps
==============================  =========  =========

So the long wires are not the cause. top-t05 ran the tree stage alone with BUFx4 copies, whose
inputs are a quarter of a BUFx16f's, and the feed net read 162.6 ps at ``clkbuf_leaf_13_core_clk/A``
and 156.1 ps at the worst copy. On top-r06 the extracted slew was about 2.1 times the placement
estimate on these pins, so that is still near the limit. The feed net is the builder's own
level-one net of the gates' tree (``clknet_1_1_0_core_clk``): its driver stands at x = 132 um and
``clkbuf_leaf_13_core_clk`` 200 um east of it, so it was slow before any copy. The next try
repeats that net, or lets the builder repair clock nets against a tighter slew, rather than
changing the copies. Neither top-t04 nor top-t05 was routed.
