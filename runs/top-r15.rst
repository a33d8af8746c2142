top-r15: main's layout with the ECO stage's clock leaf split, signed off
==========================================================================

Build folder of top-r14 (runs/top-r14.rst), whose stages up to detailed route come from
``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` in a new clone of f0bbee2 with a build
folder that held only a copy of tile-r13. The clone was moved on to each later commit and the same
command run again; ``flow/run_stage.sh`` reran only the stages whose inputs changed by content:

- at 132d319 (the ECO stage's clock leaf split, ``flow/top/eco.tcl``): the ECO stage and
  everything after it. Its first form, e65c32e, estimated the split nets from placement beside the
  extraction and stopped in ``repair_design`` with EST-0104; 132d319 leaves them as extracted.
- at f73626c (``flow/top/final.tcl`` takes dont-touch marks off before ``global_connect``): the
  final stage and everything after it. The sign-off at 132d319 had failed only ``grid``: the two
  split buffers' VDD and VSS pins were on no net, since ``global_connect`` skips dont-touch cells.
  Its ``clocks`` check had passed. That sign-off was stopped once 21 of its checks had ended.

RTL f0bbee2 (weight-macro arbitration with the lower bound), tree stage of a7762ed. The tile's
inputs are those of tile-r11; its stages were up to date throughout.

ECO stage (132d319)
-------------------

- On the routed database's extraction: setup +31.1 ps, hold -4.6 ps, as on top-r14.
- Clock leaf split: ``clknet_4_3__leaf_g_wgt[1].u_wgt_reader.gated_clk`` (39 registers, 49.9 ps
  at SS) and ``clknet_4_7__leaf_g_wgt[3].u_wgt_reader.gated_clk`` (45 registers, 69.5 ps): 20 and
  23 registers moved to ``clkbuf_eco_split_1`` and ``clkbuf_eco_split_2``.
- Repair: 48 slew violations, 3 cells resized and 55 buffers; no setup violation at the 10 ps
  margin; 435 hold endpoints, 305 hold buffers; setup +44.2 ps and hold +10.0 ps on that
  extraction. 710 nets changed; all 56,525 signal nets routed again.
- Routing: 19,160 violations after iteration 0, then 2,288, 1,466, 20, 1, 1 and 0 after
  iteration 6. The stage ran from 05:30 to 06:29.

Final and sign-off (f73626c)
----------------------------

- Final reports: setup +18.0 ps at SS, hold +7.9 ps at FF in func and +11.5 ps in shift.
- ``sce_tile`` (tile-so25, same build): **SIGNOFF PASS**, 28 checks passing; setup +68.6 ps,
  hold +6.2 ps, as tile-so23.
- ``sce_top`` (top-so26): **SIGNOFF PASS**, 29 checks passing (``levels``, ``drc``, ``lvs``,
  ``ir``, ``electrical``, ``clocks`` and the die-area goal among them); not applicable antenna,
  faults, frozen, rebuilt and record.

==============================  ==================================================================
Figure                          ``sce_top`` (top-so26)
==============================  ==================================================================
setup, func SS                  +18.0 ps, ``g_requant[0].u_requant.buffer_read[1]`` to ``biased[31]``
hold, func and shift FF         +7.9 ps
clock skew / slew / latency     66.1 / 30.4 / 542.5 ps; worst clock slew at TT 30.4 ps (top-r14: 68.1)
static IR drop                  1.645% VDD, 1.735% VSS, at ``u_tile3``
power at the workload (TT)      311.3 mW (301.8 mW tiles and RAMs)
utilization                     83.2%
die area                        70,567.2 um2
cells                           49,555 at synthesis (46,529 logic), 57,405 placed
wire                            396,414 um
router / DRC violations         0 / 0
coverage, lines / branches      99.5% / 99.1%
mutants, all / control          93.3% / 95.0%
throughput (workload, lowest)   102.51 / 88.56 (``single_groups``, whose ``one_beat_load`` stripe
                                runs at its port bound of 51.66%)
==============================  ==================================================================

The worst pin slew is 0.261 ns at SS against 0.32 (``electrical``), the widest channel 11.792 um
(``build/top/reports/channels.rpt``).

Own checks
----------

==========================  ======  ============================================================
Check                       Result  Figures
==========================  ======  ============================================================
``make flat-timing``        PASS    skew 68.5 ps at SS and 51.9 ps at FF (limit 100), setup
                                    +18.0 ps at SS, hold +5.3 ps at FF
``make stage-margin-top``   PASS    45,959 endpoints met 85 ps at global route, 0 fail after
                                    extraction
``make scan-shift-top``     PASS    all 11 chains shift on the final netlist; the self-test fails
                                    the cut chains
``make scan-shift-tile``    PASS    both chains; the self-test fails chain 0 as expected
``make vt-final``           PASS    SLVT 5.1% of 57,405 cells (top), 13.2% of 23,335 (tile)
``make rc-tile``            PASS    C table/RCX 1.036, 1.011, 0.988, 1.047 on M2 to M5
``scripts/fourstate.sh``    PASS
``make rc-top``             FAIL    C table/RCX M3 1.024, M4 1.021, M6 0.984 pass; M2 1.148
                                    (28 nets) and M5 1.051 (25 nets) miss; M7 (4 nets) not
                                    measured; R within 0.2%
==========================  ======  ============================================================

Figures from ``scripts/release_figures.py`` on the build folder and the make logs of the last two
runs. The top's setup margin is 33 ps below release 1.1's (+51.0 ps); the path is the same
requantizer high-fanout net as there, and it lost 66 ps from global route (+83.7 ps) to extraction.

Not done
--------

- No build of main from an empty folder in one run: the stages up to detailed route are top-r14's,
  which started from an empty folder but for the tile's copied stages. A rebuild takes about
  3 h 10 min.
- No hand-off on this build.

Release runs
------------

In a new clone of 36a1180, the commit that adds this record, with this build folder linked in,
``make tile-views top-views`` reported all 20 stages of both levels up to date. On that clone:

- ``signoff run signoff/sce_tile.toml --release`` (tile-so26): **SIGNOFF PASS**, 29 checks passing,
  ``record`` among them (15 figures compared with ``runs/signoff.csv``).
- ``signoff run signoff/sce_top.toml --release`` (top-so27): **SIGNOFF PASS**, 30 checks passing,
  ``record`` and ``levels`` among them (16 figures compared).
- CI's test command (``.ci/run``) on a clean clone of 36a1180 with an empty HOME: 6 targets passed,
  0 failed.
