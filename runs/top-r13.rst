top-r13 and tile-r13: the first weight-macro arbitration, from an empty build folder
===================================================================================

``make -k tile-signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from 21:36 in a new clone of main with
an empty build folder, then ``make -k top-views NUM_CORES=12`` from 22:18 at d5d67be and
``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from 00:39 at 9cd82ed (documents only
since d5d67be). The top's RTL is that of 5505262, the first form of the weight-macro arbitration
(a 7 x 10 multiplier and a 16-bit work counter in each weight reader); the top's tree stage is that
of a7762ed (useful skew and scan order, as in top-r12).

Tile
----

tile-r13 repeats tile-r11 (its inputs are unchanged): SIGNOFF PASS, 28 checks, setup +68.6 ps at
SS, hold +6.2 ps at FF, 17,502 cells at synthesis, 3,670 um2 of cells.

Top, stage by stage
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow reports, ``build/top/logs``)
   * - synthesis
     - 52,134 cells, 48,860 without buffers and ties (release 1.1: 45,756), 11,131 flops
   * - tree
     - 1,899 hold buffers (top-t11: 2,082), setup +65.4 ps, hold +8.9 ps
   * - global route
     - 329 hold buffers, setup +79.5 ps, hold +9.9 ps (top-t11: +84.7 and +9.7)
   * - detailed route
     - 0 violations
   * - ECO
     - on the routed database's extraction setup +41.2 ps and hold +1.9 ps; 51 buffers and 374
       hold buffers, 840 nets changed, hold +10.0 ps
   * - final
     - setup +36.1 ps at SS (``g_requant[0].u_requant.biased[28]``, the requantizer's
       high-fanout path of top-r12), hold +8.2 ps at FF; stage margin 0 of 46,788 endpoints

Sign-off
--------

The tile passes. The top fails two checks; every other check that had finished when the record was
written passed, among them slack, electrical, lvs, drc, ir, gatesim, equiv, bench, coverage and
mutants:

- ``size``: 48,860 synthesized cells without buffers and ties, at most 48,000 (1.5 times the
  planned 32,000). The first arbitration cost about 3,100 cells: a generic-gate synthesis of
  ``wgt_reader`` alone gives 1,694 gates at 312cb5c and 2,285 at 5505262, from the multiplier, the
  work counter and the stored work of each job.
- ``clocks``: slew at TT 87.1 ps at ``g_wgt[2].u_wgt_reader.credit_count[2]``, at most 60; 78 of
  11,131 clock pins over. One leaf net of that reader's gated clock reaches 114 of the 135
  register clock pins on its leaves (``clknet_4_1__leaf_g_wgt[2].u_wgt_reader.gated_clk`` in the
  final netlist; the other readers have 42, 77 and 64 on theirs), after the arbitration added 57
  flops to each reader's gated clock. Why the tree builder gave one leaf that many was not
  examined further.

Commit f0bbee2 replaces the multiplier and the counter by a lower bound from the reader's own
counters (205 generic gates a reader over 312cb5c, 5 more flops); top-r14 builds it.

``runs/top-r13.png`` is top-r13's merged GDS drawn by ``flow/gds_image.py`` (1600 pixels wide).
