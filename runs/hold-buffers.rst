Hold buffers of the clock-tree stage, top-r04
=============================================

The clock-tree stage of top-r04 inserted 3,347 hold buffers. We sorted them by the path each one
sits on and timed the endpoints they serve in the netlist that the repair started from. The aim
was to tell misses caused by clock skew, which the tree could remove, from data paths that are
short whatever the skew.

How it was measured
-------------------

- Hold repair names its buffers ``hold<N>``. Of the cells in ``build/top_x02/4_cts.odb`` that
  are not in ``4_1_cts.odb``, 3,347 are ``hold<N>`` instances of BUFx2_ASAP7_75t_R, the count in
  the stage log. The rest are the level balance's 23 delay buffers, 5 buffers of the design and
  setup repairs, and 5 VT swaps.
- ``scripts/hold_buffers.tcl`` reads ``4_cts.odb`` at the slow and fast corners with the repair
  stage's settings (scan enable free, test_mode low, RAM early derate 0.7). Parasitics are the
  placement estimate with the earlier RC table and the clock on M5, as in the stage. Each buffer
  is classified by the worst hold path through it. Then every hold buffer is taken out in the
  session, with its loads joined to its input net, and the endpoints the buffers serve are
  timed. Each endpoint is taken at its worse corner, as repair does. That is FF for all but 133
  of them (129 in u_noc_rx, 4 scan links). A run at FF alone (``4_cts_ff``) gives the same
  buffer counts and causes, lower u_noc_rx medians and a worst scan-link slack of -53.8 ps.
- ``4_1_cts.odb`` is not the repair's starting point. The stage balances the tile and top trees
  and reorders the scan chains (about 9,100 links) before it repairs, so that database is used
  for comparison only.

With the buffers taken out, the design has 2,737 endpoints under the 10 ps margin and a worst
hold slack of -78.5 ps at ``u_out_fifo.g_row[6].word[14]$_DFF_P_/SI``. The repair's own lines
in the stage log are:

.. code-block:: text

   [INFO RSZ-0046] Found 2747 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -78.914 | -8620.582 | u_out_fifo.g_row[6].word[14]$_DFF_P_/SI
       final |       0 |    3347 |            0 |    +0.4% |  10.000 |   0.000 | u_sce_ctrl.active_bias[278]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 3347 hold buffers.

Classes are decided on the hierarchical names of the path's startpoint and endpoint, first
match wins:

================  ==========================================================================
Class             Rule
================  ==========================================================================
scan links        ends on a flop's SI pin, a scan_out port or a tile's scan_in pin, or starts
                  at a scan_in port or a tile's scan_out pin
top to tile       ends on any other input pin of a u_tile* instance
drain             starts at a tile's drn_* pin, or ends in u_drain* (none in this netlist)
                  or on a drain landing flop (drn_data*, drn_valid_landed*)
tile to top       starts at any other u_tile* pin
input FIFO        ends in u_in_fifo
output FIFO       ends in u_out_fifo
requantizers      ends in g_requant*
other             named by the endpoint's top-level hierarchy, or the startpoint's where the
                  endpoint is a port
================  ==========================================================================

The skew term is the capture clock arrival minus the launch clock arrival at the pins, as STA
reports it, so it carries the OCV derates (0.95 on the early launch, 1.05 on the late capture).
The register skew adds the tile's own insertion on the tile side, because the tile view puts
its checks at its clock pin. That insertion is 124.2 ps at FF and 205.8 ps at SS, the mean of
the view's clock tree path arcs. The nominal skew is the register skew with the derates taken
out. It is the part that a better balanced tree can remove. The rest is OCV on the clock path
that launch and capture do not share, less CRPR. A buffer counts as skew-driven when the
nominal skew at the worst endpoint it serves covers that endpoint's shortfall to the margin.
It is mixed when the skew covers only part of the shortfall, and short path when the skew is
zero or negative.

Results
-------

Run ``4_cts_ss_ff`` on ``build/top_x02/4_cts.odb``. The slack and skew columns are medians
over the endpoints under the margin, except the worst slack. Times are in ps.

====================  =======  =========  ======  =====  =====  ========  =======  ======  =====  =====  ======
Class                 Buffers  Endpoints  Under   Worst  Skew   Register  Nominal  Skew    Mixed  Short  At
                                          margin  slack  term   skew      skew     driven                margin
====================  =======  =========  ======  =====  =====  ========  =======  ======  =====  =====  ======
scan links            1,170    1,040      1,003   -78.5  45.6   45.6      15.1     990     174    2      4
top to tile           2        2          2       5.8    -63.0  61.1      37.0     2       0      0      0
tile to top           4        2          2       -11.0  176.8  52.6      26.0     4       0      0      0
drain                 20       12         11      -3.8   171.3  47.1      20.8     19      0      0      1
output FIFO           1        1          1       5.0    60.0   60.0      28.2     1       0      0      0
requantizers          73       250        142     0.2    47.7   47.7      17.1     71      0      0      2
other: g_wgt          191      358        160     -25.5  39.3   39.3      9.5      78      107    5      1
other: u_act_reader   45       57         30      -12.9  48.5   48.5      18.5     45      0      0      0
other: u_act_store    138      250        102     -17.3  38.5   38.5      8.5      9       129    0      0
other: u_noc_rx       513      258        258     -37.1  36.8   36.8      20.9     0       513    0      0
other: u_noc_tx       1        4          1       1.5    19.2   19.2      7.8      0       1      0      0
other: u_pkt_decoder  287      294        261     -26.6  45.8   45.8      15.6     256     1      0      30
other: u_sce_ctrl     902      874        813     -14.9  47.3   47.3      17.4     890     2      0      10
total                 3,347                                                        2,365   927    7      48
====================  =======  =========  ======  =====  =====  ========  =======  ======  =====  =====  ======

No buffer ends in u_in_fifo outside the scan links. Note that the FIFO rows of the scan chains
fall under scan links.

What it shows
-------------

- 2,365 of the 3,347 buffers (71%) are skew-driven, and almost all of them sit between the
  top's own gated clock trees, with the capture tree late. The tiles are not the cause in
  top-r04. Only 26 buffers sit on tile paths.
- The largest pair is u_pkt_decoder.pending_clk launching into u_sce_ctrl.settings_clk, with
  942 buffers (930 skew-driven). At FF the launch registers are at 275.7 ps and the capture
  registers at 324.4 ps (medians). The skew term is 47.3 ps, the CRPR credit 22.9 ps and the
  nominal skew 17.4 ps, against a data path of 40.8 ps. The stage before it,
  u_pkt_decoder.g_staged[*] stage_clk into pending_clk, adds 308 buffers (272 skew-driven) at
  15.6 ps nominal. These two hops of the settings pipeline (staged, pending, active) carry 1,250
  buffers. Each hop is a register copy, and each later gated tree sits some 15 to 17 ps later
  than the one before it.
- The same pattern holds in the requantizers (gated_clk into the g_word gates, 69 buffers,
  17.2 ps nominal) and in u_act_reader (gated_clk into beat_clk, 47 buffers, 18.5 ps). Inside
  the g_wgt readers it is larger, with 23 to 25 ps from g_entry into position_clk and from there
  into the window gate (53 endpoints).
- Scan links have the shortest data path (Q to SI, 32 ps median over 917 SI endpoints), but
  their median shortfall is 6.4 ps against 15.1 ps of nominal skew, so 990 of 1,170 are
  skew-driven. They run on the same branches (the FIFO row trees, g_entry, pending into
  settings), and the scan reorder already gives them a CRPR credit of 22.9 ps median. 174 are
  mixed, among them the chain heads fed from scan_in ports. Their budget refers to the mean
  register, which the late capture flops miss (the worst endpoint is -78.5 ps at SS). Only 2
  scan-link buffers are short paths in the strict sense.
- The RAM inputs in g_wgt and u_act_store carry 329 buffers, 236 of them mixed. The RAM clock
  pins are at 319.4 ps at FF against 282 ps for the launching gated flops, which is only 6 to
  9 ps nominal. Most of the shortfall comes from the 50 ps hold check of the RAM view against a
  data path of 69 to 77 ps, so these are short paths relative to the macro's check.
- u_noc_rx carries 513 buffers on the stream input ports, each one feeding skid_data and
  fifo_write_data. The ports have a minimum input delay of 0 from the mean noc_clk register, and
  the capture trees are 16 ps (main_clk) and 27 ps (skid_clk) nominal later, against 27 to
  30 ps of data path. The skid half is worst at SS (-30.6 ps median). The tree can remove part
  of this, and the rest comes from the port budget.
- Tile paths are 26 buffers. The drain landing flops (core_clk_regs tree, 352 ps at FF)
  capture 20.8 ps nominal after u_tile1's registers. Two top to tile endpoints on u_tile1 are
  37 ps nominal late.
- If the tree left at most 5 ps of nominal skew at each of these endpoints, 1,902 buffers would
  not be needed, and 1,511 with 10 ps.

Before and after
----------------

============  =========================================  ============  ===========  ===========
Database      State                                      Hold buffers  Under 10 ps  Worst hold
============  =========================================  ============  ===========  ===========
4_1_cts.odb   tree built, before balance and reorder     0             9,658        -61.4 ps
4_cts.odb     hold buffers taken out in the session      0 (3,347)     2,737        -78.5 ps
4_cts.odb     as written, end of the stage log           3,347         not counted  8.63 ps
final.odb     FF SPEF, repair settings                   3,543         221          -0.39 ps
============  =========================================  ============  ===========  ===========

On ``4_1_cts.odb`` the top's registers sit about 70 ps earlier at FF (launch medians of 204 to
213 ps against 276 to 284 ps), because the level balance later puts eight delay buffers
(clkbuf_tree_delay_*) ahead of the top's trees. The gated-tree pairs already show their skew there (pending into settings
at 15.7 ps nominal), so it comes from the tree build and not from the balance. The balance
changes the tile side. The tile into landing flop paths go from -23.2 to +20.8 ps nominal, so
the drain and tile to top endpoints that meet hold on ``4_1_cts.odb`` fail after it. The two top
to tile endpoints go the other way, from -31.6 ps slack to 5.9 ps.

All 3,347 buffers of the clock-tree stage are still in ``final.odb``. Global route added 196
more, as its log shows:

.. code-block:: text

   [INFO RSZ-0046] Found 106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 196 hold buffers.

Of those 196 buffers, 84 are drain and 8 tile to top. On the final FF SPEF, the 36 tile-launched
endpoints show a nominal skew of 38.3 ps median, against 20.8 ps for the 14 on ``4_cts.odb``.
The pending into settings pair moves little (17.3 to 18.1 ps).

Not checked
-----------

- The nominal skew assumes the 5% derate over the whole clock path. The tile insertion is the
  mean of the view's arcs. Where exactly the view puts its internal hold was not resolved
  further.
- Each buffer is classified by one path, the worst through it with the buffers in place. For
  952 buffers the worst path to their endpoint avoided them, so a search through the buffer
  was needed.
- 48 buffers serve endpoints that meet the margin once the buffers are out (10.0 to 16.8 ps),
  although repair saw them under it. The legalization after the repair moved cells by up to
  44.2 um, which changes the placement estimate, but this was not traced endpoint by endpoint.
- The 5 ps and 10 ps figures move one pair's skew at a time. Moving a tree also moves its other
  pairs and their setup.
- ``final.odb`` was timed at FF only, under the repair settings rather than the signoff view.
  top-c01 (12,414 buffers) was not analysed.

top-r05
-------

The same script on top-r05's tree stage (``HOLD_DB=build/top/4_cts.odb``, the fitted table), which
repaired setup to 70 ps and inserted 4,290 hold buffers:

.. code-block:: text

   class                    buffers endpoints <margin worst_ps   med_ps  skew_ps   reg_ps   nom_ps   skew  mixed  short   met
   scan links                  1385      1145    1097    -69.1      1.5     45.5     45.5     14.3    691    682      7     5
   output FIFO                    4        33       4      8.1      8.7     58.7     58.7     27.2      3      0      0     1
   requantizers                 193       533     409    -14.9      3.6     54.1     54.1     22.9    183      8      0     2
   other: g_wgt                 328       488     278    -14.2      3.4     47.2     47.2     15.2    228     57     43     0
   other: u_act_reader           65        86      46    -14.1     -0.7     47.8     47.8     16.8     62      2      0     1
   other: u_act_store           133       274      95    -14.3      0.9     30.2     30.2     -0.7      1     67     64     1
   other: u_noc_rx              516       258     258    -38.6    -19.0     37.6     37.6     21.7      0    516      0     0
   other: u_pkt_decoder         549       549     484    -12.6      5.5     43.7     43.7     12.5    519      5      0    25
   other: u_sce_ctrl           1115       846     830    -20.2      2.5     44.8     44.8     14.1   1077     24      0    14

The classes and their causes are those of top-r04. Against it, the scan links gained 215 buffers
and the requantizers 120, and the requantizers' nominal skew rose from 17.1 to 22.9 ps. These
are the endpoints that miss hold after extraction on top-r05 (the drain into the entry
registers). No change to the tree's balance of the gated branches has been made yet.

Nominal skew without derates (top-r11, top-t10, top-t11)
---------------------------------------------------------

Until top-t09 the script took the nominal skew as the derated capture latency over 1.05 less the
derated launch latency over 0.95. That does not undo the derates: OpenSTA propagates early and
late slews apart, so the early and late arrivals at one pin differ by more than 5% each way. On
top-t10's tree stage a scan link inside one leaf net (``u_sce_ctrl.active_bias[440]`` into
``[147]``, one leaf buffer) reads 282.9 ps early and 328.5 ps late at FF, which that formula
turns into 15.1 ps of nominal skew where there is none. Every nominal skew above, and the
counts of skew-driven buffers and of buffers cleared at R ps, carry that offset of about 15 ps,
so they overstate what a balanced tree can remove.

The script now takes the derates off in the same session (``unset_timing_derate``) once the
derated paths are read, and reads the clock arrival at the launch and capture pins of each
endpoint's worst path at that path's corner; a port's latency comes from the worst path to the
endpoint at that corner without derates. The scan links within the output FIFO rows' trees now read
0.0 ps (median of 104). Run on top-r11's ``4_cts.odb`` (``runs/hold-buffers/top-r11-4_cts.txt``;
top-r11 repeats top-t08's tree stage exactly) and on top-t11's
(``runs/hold-buffers/top-t11-4_cts.txt``):

====================  ========  =======  ========  ========  =======  ========
Class                 top-r11   nominal  skew      top-t11   nominal  skew
                      buffers   (med.)   driven    buffers   (med.)   driven
====================  ========  =======  ========  ========  =======  ========
scan links            1,256     0.5      31        935       0.1      21
top to tile           4         20.0     4         5         19.4     4
requantizers          117       7.3      35        143       7.6      64
other: g_wgt          131       -4.5     4         130       -5.4     4
other: u_act_reader   30        4.5      5         31        4.5      5
other: u_act_store    160       -5.4     0         162       -5.4     0
other: u_noc_rx       460       11.3     0         460       11.3     0
other: u_noc_tx       1         3.2      0         1         3.2      0
other: u_pkt_decoder  485       0.4      11        181       -2.2     2
other: u_sce_ctrl     936       4.6      72        34        0.9      11
total                 3,580              162       2,082              111
====================  ========  =======  ========  ========  =======  ========

Nominal skew in ps, median over the endpoints under the margin. On top-r11 a tree that left no
nominal skew at the worst endpoint of each buffer would have cleared 162 of the 3,580 buffers
(4 at 10 ps), not the 2,510 that the old measure gave. The skew term with the derates is 45 to
52 ps in the large classes, and CRPR returns only the shared part of the clock path, so the
buffers come from the OCV on the clock paths that launch and capture do not share, with the 8 ps
hold uncertainty and the 10 ps margin, against data paths of 30 to 40 ps. The tree removes them
only where the capture clock may come earlier than the launch: top-t11 sets the settings
pipeline's capture trees 10 ps early (runs/top-t10.rst), which takes u_sce_ctrl from 936 to 34
buffers and u_pkt_decoder from 485 to 181. The u_noc_rx buffers are the NoC input ports' budget
(minimum input delay 0 from the mean noc_clk register) against captures 8.7 ps (main) and 14.6 ps
(skid) after that mean; they are a matter of the port budget, not of the tree.
