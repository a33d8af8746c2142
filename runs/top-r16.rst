top-r16: the weight reader's arbitration in cycles, a new run of the top
=========================================================================

``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from 11:00 in a new clone of d9d87b2.
The build folder held only copies of top-r15's technology and tile folders. The tile's inputs are
unchanged, so every tile stage was up to date by its content stamp. Every top stage ran from
synthesis on, because the top's RTL changed in ``rtl/top/wgt_reader.sv`` alone.

RTL change and bench
--------------------

The weight reader of RTL f0bbee2 asked for its macro's port ahead of the decoder while at most two
windows waited for the tile. In a two-beat group that is four cycles of work, less than a read's
way to the tile, so the heavy tile ran dry while the decoder's writes won every cycle of their
burst. It now counts the work waiting in cycles, with the window in the array at one cycle and each
other one at the beats of the group being read, and asks first at 12 cycles or less. In a group
before the last it took the next group as eight beats, which exceeds the cycles still to come when
that group is a shorter last group. It now takes the next group at its own beats, rounded down to a
power of two.

``tb/run_bench.sh``, active cycles of the stripes that the change moves (the bench's other stripes
take the same cycles on both):

===============================================  ========  ========  ===================
Stripe                                           f0bbee2   d9d87b2   requirement
===============================================  ========  ========  ===================
``two_beat_groups`` (cost 5,736, bound 6,024)    6,855     6,070     at most 6,693
``last_group_load``, groups of 8, 8 and 1        21,514    21,430    at most 21,430
``last_group_load``, groups of 8 and 1           13,494    13,452    at most 13,458
``heavy_groups``, three beats a group            8,710     8,250     90% of 8,235
``heavy_groups``, four beats a group             11,397    11,256    90% of 11,248
``loaded_tiles``                                 7,212     7,212     at most 7,272
===============================================  ========  ========  ===================

Both new parts fail on f0bbee2, and ``last_group_load``'s bounds are the cycles that the RTL of
release 1.1 reports in this testbench. With the new parts, the lowest figure of a bench run is
``single_groups``' 92.46 (f0bbee2: 92.26).

A probe outside the bench ran 165 further stripes from three seeds: one to 17 beats a group, one,
two or four loaded tiles with 10 to 127 windows, and four decoder-bound stripes. 37 of them ran
faster on d9d87b2 than on f0bbee2, and 9 ran 1 to 3 cycles slower, most of them with all four
tiles loaded (for example 8,609 against 8,611 cycles with seven-beat groups). The same probe
showed 14 slower stripes with the window threshold raised to four, and one with the next group's
count corrected alone. The probe's generator is not in the repository.

Stages
------

- Synthesis: 49,807 cells, 46,753 without buffers and ties (at most 48,000; top-r14 46,529),
  10,923 flops.
- Placement: setup +54.3 ps, hold +11.9 ps, 81.6% utilization.
- Tree stage: 2,905 hold buffers (top-r14: 2,016), setup +62.7 ps, hold +8.0 ps.
- Global route: 501 hold buffers, setup +77.7 ps, hold +9.6 ps (top-r14: +83.7 and +9.3).
- Detailed route: 0 violations at 12:24.
- ECO, on the routed database's extraction: setup +34.4 ps and hold +3.2 ps. One clock leaf split
  (``clkbuf_leaf_split_193_net``, 50 registers at 60.4 ps; 25 moved to ``clkbuf_eco_split_1``).
  55 slew violations with 60 buffers, no setup violation, 117 hold endpoints with 117 hold
  buffers; setup +34.4 ps and hold +10.0 ps on that extraction. 349 nets changed and all 59,649
  routed again: 21,162 violations after iteration 0, then 2,697, 1,712, 25, 6, 6 and 0. The stage
  ended at 13:13.

Sign-off
--------

- ``sce_tile`` (tile-so27): **SIGNOFF PASS**, 28 checks, as tile-so25.
- ``sce_top`` (top-so28): **SIGNOFF FAIL** on ``slack`` alone; 28 checks pass, ``drc``, ``lvs``,
  ``ir``, ``clocks``, ``electrical``, ``bench``, ``coverage`` and ``mutants`` among them.

::

  fail hold/func/FF: -0.00422 ns (at least 0), drn_data[3]$_DFF_P_/QN to
    g_wgt[2].u_wgt_reader.g_entry[2].entry_data[0]$_DFF_P_/SI; 2 of 22830 endpoints miss,
    by 0.004237 ns in all

The same miss is in shift. Both endpoints are in ``g_wgt[2].u_wgt_reader.g_entry[2]``, whose
leaf has two delay buffers, so the capture clock arrives at 338 ps against 281 ps at the launching
register. The failing path is a scan link with no cell on it (53 ps of data path). The ECO stage
had left every hold endpoint at +10 ps or more on the routed database's extraction, so these two
lost 14 ps when every net was routed again. The data net (``_10710_``) reads 11.19 fF on the ECO
stage's extraction and 11.23 fF on the final one, so the data wire did not move. The leaf net
``clknet_leaf_13_core_clk``, which drives the clock gate of ``g_entry[2]`` on the capture side,
reads 16.8 fF on the ECO stage's extraction and 22.4 fF on the final one, so the capture clock
arrives later after the reroute. Why that clock net gained a third of its wire is not yet known.

==============================  ======================  ======================
Figure                          top-so26 (top-r15)      top-so28 (top-r16)
==============================  ======================  ======================
setup, func SS                  +18.0 ps                +15.1 ps
hold, func and shift FF         +7.9 ps                 -4.2 ps (2 endpoints)
clock skew / slew / latency     66.1 / 30.4 / 542.5 ps  68.1 / 41.0 / 534.8 ps
static IR drop, VSS             1.735%                  1.735%
power at the workload (TT)      311.3 mW                311.6 mW
utilization                     83.2%                   83.5%
cells, synthesis / placed       49,555 / 57,405         49,807 / 60,181
wire                            396,414 um              416,501 um
router / DRC violations         0 / 0                   0 / 0
coverage, lines / branches      99.5% / 99.1%           99.5% / 99.1%
mutants, all / control          93.3% / 95.0%           93.3% / 95.0%
==============================  ======================  ======================

Own checks
----------

- ``make flat-timing``: **FAIL** on the same hold miss (-4.2 ps at FF); skew 68.7 ps at SS and
  53.8 ps at FF, setup +15.1 ps.
- ``make stage-margin-top``: PASS, 45,960 endpoints met 85 ps at global route and none fails after
  extraction.
- ``make scan-shift-top`` and ``make scan-shift-tile``: all 11 and both chains shift; the
  self-tests fail the cut chains.
- ``make vt-final``: SLVT 6.0% of 60,181 cells (top), 13.2% (tile).
- ``scripts/fourstate.sh``: no unknown control output over 14,536 samples.
- ``make rc-top``: M3 0.996, M4 0.988, M5 1.001 and M6 0.977 pass; M2 (9 nets) and M7 (3 nets)
  are not measured, so the check fails as before.

What is open
------------

The two hold endpoints need a repair on this routed database, or a new ECO stage run, and both
levels' sign-off again. One trial ran the ECO stage again on a copy of this build with its hold
margin at 20 ps instead of 10. On the same extraction it found 9,900 endpoints below that margin,
against 117 below 10 ps. It was stopped in the hold repair, because so many buffers would change
most of the routing and the run could not have ended in the session. A raised margin repairs
thousands of endpoints to catch two, so the repair should target the paths that the reroute moves. ``runs/signoff.csv`` keeps top-so26's figures, since top-so28 failed.
