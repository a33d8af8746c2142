top-r09 and tile-r09: both levels from an empty build folder at 3462acb, the first SIGNOFF PASS of the top
==========================================================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit 3462acb (flow as
0223a4d), twelve threads in every stage, on a new machine. It started at 17:27 and stopped at 19:20
on the first failing own check (``rc-top``, then ``flat-timing``), without ``-k``; the rest was
run by ``make -k -j3 signoff SIGNOFF_ARGS=--record`` on the same build folder (log
``build/signoff_make2.log``), which also ran the tile's sign-off a second time (tile-so19, the same
figures as tile-so18).

Stage times
-----------

From the stage stamps, which are written when a stage ends. The tile and the top's synthesis
run side by side.

=====================  ==========  =================================================
Stage                  Ended       Took
=====================  ==========  =================================================
tile synthesis         17:27:35    under 1 min
tile placement         17:28:28    1 min (floorplan, global and detailed placement)
tile clock tree        17:29:28    1 min
tile global route      17:31:27    2 min
tile detailed route    17:43:27    12 min
tile final, views      17:44:48    1.5 min
top synthesis          17:45:54    18.5 min from the start
top placement          17:47:58    2 min
top clock tree         17:51:20    3.5 min (tree 1 min, balance and repair 2.5 min)
top global route       17:56:18    5 min
top detailed route     18:31:52    35.5 min
top ECO                19:11:42    40 min (repair, every net routed again)
top final, views       19:15:10    3.5 min
tile sign-off          about 18:04 tile-so18, about 20 min, beside the top's stages
top sign-off           about 19:53 top-so19, about 32 min (drc most of it)
=====================  ==========  =================================================

Figures
-------

Every database figure repeats top-r07 and top-r08 (and tile-r07, tile-r08): the flow is
deterministic at a fixed thread count, and ten and twelve threads gave the same results.

Tile (tile-r09), sign-off tile-so18 (and tile-so19): SIGNOFF PASS, 28 checks passing, not
applicable frozen, antenna, rebuilt, levels, faults and record. Setup +68.6 ps at SS, hold +6.2 ps
at FF, 23,335 placed cells, utilization 52.03%, die area 11,022.36 um2, static IR drop 0.744%,
power 66.7 mW, clock skew 29.1 ps, clock slew 18.9 ps, 0 router and 0 DRC violations.

Top (top-r09), sign-off top-so19: **SIGNOFF PASS**, 29 checks passing, not applicable frozen,
antenna, rebuilt, faults and record; ``levels``, ``drc``, ``lvs``, ``ir``, ``electrical`` and the
die-area goal among the passing ones. This is the first sign-off run of ``sce_top`` to pass.

==============================  ==========================================================
Figure (top-so19)               Value
==============================  ==========================================================
setup, func SS                  +31.2 ps
hold, func FF (and shift FF)    +8.4 ps
clock skew / slew / latency     67.9 ps / 28.96 ps / 496.3 ps (core_clk, the top's registers)
static IR drop                  1.735% (12.1 mV)
power at the workload           311.2 mW, of which 301.8 mW in the macros and tiles
placed cells / utilization      59,145 / 83.3% of the core
wire                            418,312 um, 0 router and 0 DRC violations
coverage                        99.4% lines, 99.1% branches
mutants                         93.3% (28 of 30), control 95.0% (19 of 20)
==============================  ==========================================================

The final stage's own reports (``build/top/reports/6_final_*``): setup +31.2 ps at SS, hold
+8.4 ps at FF, shift hold +12.7 ps at FF, 0 electrical violations in all four reports; the ECO
changed 413 nets (58 repair buffers in 56 nets, 150 hold buffers) and routed all 58,591 again.
Core clock across both levels at SS 465.4 to 557.5 ps, 92.1 ps of skew (final clock report).

Own checks
----------

==========================  ======  ================================================================
Check                       Result  Figures
==========================  ======  ================================================================
``make stage-margin-top``   PASS    45,844 endpoints met 85 ps at global route, 0 fail after
                                    extraction
``make scan-shift-top``     PASS    all 11 chains shift on the final netlist; the self-test fails
                                    chains 2 and 8 as expected
``make scan-shift-tile``    PASS    both chains; the self-test fails chain 0 as expected
``make vt-final``           PASS    SLVT 5.6% of 59,145 cells at the top, 13.2% of 23,335 in the tile
``make rc-tile``            PASS    C table/RCX M2 1.036, M3 1.011, M4 0.988, M5 1.047; R within 0.2%
``make rc-broken``          PASS    the table scaled by 1.1 fails
``make flat-timing-broken`` PASS    a missing SPEF and one without every tenth net fail
``make rc-top``             FAIL    C table/RCX M2 1.261 (17 nets, 330 um), M3 0.932, M4 1.010,
                                    M5 0.931, M6 0.883 (637 nets, 63,214 um); M7 not measured
                                    (8 nets, fewer than the check's 10); R within 0.5%
``make flat-timing``        FAIL    skew 95.5 ps at SS and 85.8 ps at FF (limit 100), setup +31.2 ps
                                    at SS; hold -1.5 ps at FF into ``u_tile1/wgt_value_q[0]``
==========================  ======  ================================================================

Flat hold into the tiles
~~~~~~~~~~~~~~~~~~~~~~~~

The top's final report gives the path from ``g_wgt[1].u_wgt_reader.wgt_value[0]`` into
``u_tile1/wgt_value[0]`` +9.7 ps of hold at FF through the tile's view (hold arc 96.8 ps from the
clock pin at 198.8 ps). Flat timing gives the same path into ``u_tile1/wgt_value_q[0]`` -1.5 ps:
inside the tile the clock takes 171.6 ps and the data 67.6 ps, both derated by the 5% OCV of the
SDC. Taken out of the derates, they give 163.4 and 71.2 ps and a hold arc of 96.3 ps, the view's
figure. The tile's fast view written again with and without ``set_timing_derate`` is the same
file byte for byte: ``write_timing_model`` leaves the derates out, and the views are nominal. The
top's derates reach only the views' arcs, so every check at a tile's pin misses the tile's own OCV,
about 12 ps of hold at FF.

Commit f6d6a7f adds that OCV to the top's SDCs as uncertainty on the tiles' clock pins, from the
views' own figures (hold at FF 0.05 x (165.9 + 86) ps, setup at SS 0.05 x (257.5 + 210) ps).
Flat timing reads the tile as a module and is left as it was. On top-r09's final database the
top's report with that SDC reads hold -3.3 ps at FF (the path above, 9.7 - 13 ps) and setup +31.2
ps at SS as before, so the ECO stage has the misses to repair. The SDC passes the sign-off's
early ``sdc`` check (21 items).

RC table at the top
~~~~~~~~~~~~~~~~~~~

Against top-r06, the resistance-aware layer assignment of top-r07 moved the long nets onto M6:
637 nets and 63.2 mm now count as M6 nets, against 340 nets and 21.0 mm, and M7 is left with 8
nets (15 on top-r06). The M6 wires now run in bundles, and OpenRCX gives them 13% more C per um
than the table, which was fitted on top-r05 and top-r06 (rc-c04). M2 has 17 nets of 330 um in all,
against 43 nets of 3.9 mm. The fit of this route is in ``runs/rc-c05/top-r09.csv``. It is not
applied: M7 cannot be measured on this route, and the fitting script takes a layer into the table
only when every route measured it, so a table from this route would return M7 to the platform's
value. The item stays on the pending list.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` on the tree stage's database (``4_cts.odb``, slow and fast, repair
settings), summary in ``runs/hold-buffers/top-r09-4_cts.txt``. 3,897 hold buffers (top-r04:
3,347; top-r05: 4,290):

====================  =======  =========  ======  ==========  ======  =====  =====
Class                 Buffers  Endpoints  Under   Worst (ps)  Skew    Mixed  Short
                                          margin              driven
====================  =======  =========  ======  ==========  ======  =====  =====
scan links            1,299    1,158      1,102   -61.9       782     504    4
top to tile           23       26         18      -14.5       20      2      0
requantizers          162      431        292     -16.2       154     2      0
g_wgt                 147      202        110     -21.5       65      81     0
u_act_reader          52       66         34      -18.2       50      2      0
u_act_store           171      363        114     -19.8       8       163    0
u_core_reset_core     2        1          1       -3.0        2       0      0
u_noc_rx              506      258        258     -37.6       0       506    0
u_noc_tx              1        4          1       4.6         1       0      0
u_pkt_decoder         512      515        473     -14.5       470     4      0
u_sce_ctrl            1,022    910        854     -16.0       1,007   10     0
====================  =======  =========  ======  ==========  ======  =====  =====

2,559 buffers serve endpoints that would meet the margin with no nominal skew, 2,139 with 5 ps
and 464 with 10 ps. The skew is still that of the top's gated trees one after another (settings
pipeline of ``u_pkt_decoder`` and ``u_sce_ctrl``, the scan links on the same branches); the leaf
balance brings each leaf group's mean up to the target in steps of one delay buffer (15 ps at SS)
and leaves the groups above the target (leaf means 441.6 to 498.8 ps at the target 456.4 ps). Hold
at FF passes in both modes, so these buffers cost area and power, not timing. Removing them needs a
finer balance than one delay buffer, which this run does not try.
