top-g17: the top's next run judged at global route
==================================================

These runs put the changes for the top's closure together and judged them at global route, on
the RC table of rc-c02. Each started from top-r04's synthesized netlist and floorplan, or from a
new synthesis on tile-r05's views, and none was routed in detail.

- Repeaters on the strip: every net cut at 145 um at placement and global route, and each buffer
  that drives more than half of that raised to BUFx6f (``flow/top/long_nets.tcl``; the plan,
  section Long nets and repeaters).
- Clock gates copied for far register groups (the plan, section Clock gating). The log of each
  run has::

      place: g_wgt\[1\].u_wgt_reader.u_window_clock_gate.u_icg_group1 for 34 of 56 registers of
             g_wgt\[1\].u_wgt_reader.u_window_clock_gate.u_icg, 106.4 um from it

- Stage margins of 70 ps at the clock tree and 85 ps at global route in top-g17 (the plan,
  section Stage margins). The trials kept 30 ps.
- The endpoint slacks of placement and of the clock tree are now written by the stages
  (``reports/3_place_endpoints.txt``, ``reports/4_cts_endpoints.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - What differs
     - Tree: setup / hold (ps)
     - Hold buffers at the tree
     - Global route: setup / hold (ps)
     - Overflow
     - Both levels at SS, global route
   * - top-g16 (top-r04)
     - old table, no repeater rule, 30/30 ps
     - +53.1 / +8.6
     - 3,347
     - +30.7 / +10.1
     - 0
     - 126.1 ps
   * - top-t01
     - new table, repeaters, gate copies; tile-r04 views
     - +31.3 / +8.9
     - 3,945
     - +35.8 / +7.6
     - 0
     - 117.5 ps
   * - top-t02
     - as top-t01, global route ``-resistance_aware``
     - as top-t01
     - as top-t01
     - +33.0 / +10.1
     - 0
     - not read
   * - top-g17
     - as top-t01 with 70/85 ps margins; new synthesis on tile-r05 views
     - +71.3 / +7.7
     - 4,479
     - +66.8 / +9.6
     - 0
     - 138.7 ps
   * - top-g18
     - as top-g17, CUGR for every global route, adjustments 0.1
     - as top-g17
     - as top-g17
     - +83.5 / +10.0
     - 249
     - not read

What the runs showed:

- The tile pins' arrival at global route comes closer to the tree stage's. On top-r04,
  ``u_tile3/core_clk`` read 310.8 ps at the tree and 347.6 ps at global route (306.8 ps
  extracted); on top-t01 it reads 305.2 and 323.5 ps. The M6 value of the old table was 36%
  high, and the trunk runs on M6.
- The window registers of ``g_wgt[1]`` now have their own gate beside them, but that gate's clock
  input is still fed from a leaf buffer of the gates' tree west of ``u_tile0``. Global route takes
  that 123 um wire round the tile's north edge, stepping between M6 and M7, and the estimate of
  that one wire goes from 21.8 ps at the tree stage to 89.2 ps at global route. The 34 registers
  then arrive at 600 to 618 ps, the top's latest (mean 531 ps). A trial that fed such gates from
  the tile trunk instead also caught the window gates of ``g_wgt[0]`` and ``g_wgt[2]``, which the
  leaf balance could not delay enough: their registers arrived at 406 ps, 110 ps early, and the
  change was dropped.
- ``-resistance_aware`` moved nothing: the 845 nets over 100 um of bounding box kept 20% of
  their length on M2 and 43% on M6 (top-t01 and top-t02 guides alike).
- A global route alone on top-t01's tree (``global_route -use_cugr``) put 86% to 93% of those
  nets' length on M6 and none on M2, with 12% less wire in all, but left 5 to 190 units of
  overflow depending on the adjustments. In the stage, with the clock nets and their rules,
  top-g18 ended with 249 units of overflow (2,732 nets) around one spot of the west block on M4,
  where FastRoute's extra iterations end at none. CUGR is therefore not used
  (``TOP_GRT_ROUTER = fastroute``).
- FastRoute with an M2 adjustment of 0.6 halved the long nets' share of M2 (19.4% to 9.8%) but
  added 11% to their length. It was not taken further.
- At 70 ps the tree stage's repair reached +71.3 ps, and at 85 ps the global-route repair
  reached +66.8 ps, so some endpoints stay below the margin. Those endpoints are outside the
  stage-margin check, which counts only endpoints that met the margin.
- The hold buffers of the tree stage rose from 3,347 to 4,479 with the larger setup margin. Their
  classes are in runs/hold-buffers.rst.
- top-g17's both-level skew of 138.7 ps at global route comes from tile-r05, whose view holds a
  register 76 ps earlier than the rest of the tile (``u_act_buffer.lane_row[2]``, left by the
  tree builder on a leaf net of clock gates). The tile's tree stage now moves such a flop to a
  register leaf of its own gated clock (tile-r06), and the top is rebuilt on tile-r06's views.

Not done: detailed routing of any of these runs. top-g17 was started in detail and stopped,
because its tile views were already superseded and its memory was needed.
