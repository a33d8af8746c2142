Release 1.1: top-r11 and tile-r11, signed off from an empty build folder
==========================================================================

The release build is ``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` in a new clone of
commit 542cec3, with its build folder empty and the sign-off lock beside it, twelve threads in
every stage. It started at 00:34:40 and ended at 04:14 with SIGNOFF PASS at both levels and every
own check passing but ``rc-top``. From 02:48 a second build (top-r12, four to twelve threads) ran
on the same machine, so the top's ECO and sign-off took longer than on release 1.0. The figures
below were collected from that build folder by ``scripts/release_figures.py``.

Commit 542cec3 is release 1.0's flow with the top's RC table fitted on top-r10 (rc-c05) and the
tree stage's clock wire fitted to top-r10's extraction (runs/top-t08.rst, runs/top-r11.rst). The
commits after it change no input of a stage: records, documents, the hold analysis script,
``runs/signoff.csv`` and ``signoff/pending`` (Release runs below).

Tools
-----

As for release 1.0: signoff 1.6d, OpenROAD 26Q2 (OpenSTA 3.1.0) with OpenROAD-flow-scripts'
asap7 platform, Yosys 0.69+post with read_slang, KLayout 0.30.8, Icarus Verilog 13.0, Verilator
5.046, Python 3.11.7.

Stage times
-----------

From the stage stamps, which are written when a stage ends.

=====================  ==========  ===========================================
Stage                  Ended       Took
=====================  ==========  ===========================================
technology set-up      00:34:40
tile synthesis         00:35:25    45 s
tile placement         00:37:12    1.8 min (floorplan, global and detailed)
tile clock tree        00:39:06    1.9 min
tile global route      00:42:38    3.5 min
tile detailed route    01:05:25    22.8 min
tile final, views      01:08:10    2.8 min
tile sign-off          01:15:41    tile-so23, beside the top
top synthesis          01:10:20    36 min from the start, beside the tile
top placement          01:13:52    3.5 min
top clock tree         01:19:57    6.1 min (tree 1.5 min, repair 4.6 min)
top global route       01:29:12    9.3 min
top detailed route     02:22:55    53.7 min
top ECO                03:28:37    65.7 min (repair, every net routed again)
top final, views       03:34:20    5.7 min
top sign-off           04:11:37    top-so23, 37 min
=====================  ==========  ===========================================

Verdicts
--------

- ``sce_tile``, tile-so23: **SIGNOFF PASS**, 28 checks passing, not applicable antenna, faults,
  frozen, levels, rebuilt and record.
- ``sce_top``, top-so23: **SIGNOFF PASS**, 29 checks passing (``levels``, ``drc``, ``lvs``, ``ir``,
  ``electrical`` and the die-area goal among them), not applicable antenna, faults, frozen,
  rebuilt and record.

Figures
-------

==============================  =====================================  ==================================
Figure                          ``sce_tile`` (tile-so23)               ``sce_top`` (top-so23)
==============================  =====================================  ==================================
setup, func SS                  +68.6 ps                               +51.0 ps
hold, func and shift FF         +6.2 ps                                +6.9 ps
clock skew / slew / latency     29.1 / 18.9 / 288.7 ps                 49.8 / 26.6 / 526.0 ps
static IR drop                  0.744%                                 1.645% VDD, 1.735% VSS
power at the workload (TT)      66.7 mW (56.4 mW register files)       311.2 mW (301.8 mW tiles, RAMs)
utilization                     52.0%                                  83.3%
die area                        11,022.4 um2                           70,567.2 um2
placed cells                    23,335                                 58,583 (45,756 logic)
wire                            151,547 um                             414,323 um
router / DRC violations         0 / 0                                  0 / 0
coverage, lines / branches      100% / 100%                            99.4% / 99.1%
mutants, all / control          100% / 85%                             93.3% / 95.0%
throughput (workload, lowest)   102.51 / 94.52                         102.51 / 94.52
==============================  =====================================  ==================================

At the top the worst slew is 0.287 ns at SS and 0.304 ns at FF against 0.32 (``electrical``), the
widest channel is 11.792 um at the RAM columns and 11.718 um east of ``u_tile3``
(``build/top/reports/channels.rpt``), and the chains hold 4,646, 4,645 and 1,585 of the top's flops
and 2,286 and 2,285 of each tile's. The top's tree stage inserted 3,580 hold buffers, global route
272 and the ECO 125, and the ECO changed 383 nets and routed all 58,060 again.

Own checks
----------

==========================  ======  ============================================================
Check                       Result  Figures
==========================  ======  ============================================================
``make flat-timing``        PASS    skew 58.6 ps at SS and 71.4 ps at FF (limit 100), setup
                                    +51.0 ps at SS, hold +4.5 ps at FF
``make stage-margin-top``   PASS    45,846 endpoints met 85 ps at global route, 0 fail after
                                    extraction; the tile's final stage: 0 of 19,676 at 30 ps,
                                    9,210 scan enable pins not timed after extraction
``make scan-shift-top``     PASS    all 11 chains shift on the final netlist; the self-test fails
                                    chains 2 and 8 as expected
``make scan-shift-tile``    PASS    both chains; the self-test fails chain 0 as expected
``make vt-final``           PASS    SLVT 5.6% of 58,583 cells (top), 13.2% of 23,335 (tile)
``make rc-tile``            PASS    C table/RCX 1.036, 1.011, 0.988, 1.047 on M2 to M5
``make rc-broken``          PASS    the table scaled by 1.1 fails
``make flat-timing-broken`` PASS    a missing SPEF and one without every tenth net fail
``scripts/fourstate.sh``    PASS    no unknown control output over 14,536 samples
``make rc-top``             FAIL    C table/RCX M3 0.992, M4 1.044, M6 0.985 pass; M5 1.063
                                    (37 nets); M2 (9 nets) and M7 (7 nets) not measured; R within
                                    0.2%
==========================  ======  ============================================================

The top's RC table stays in ``signoff/pending``; its cause is in runs/top-r11.rst.

Hand-off
--------

``make handoff`` on the release build wrote the same 30 hand-off files as release 1.0, whose
checksums are ``runs/release-1.1/SHA256SUMS`` (written by that target).

Release runs
------------

In a new clone of b766765, the commit that adds this record, with the release build folder linked
in, ``make tile-views top-views`` reported all 20 stages of both levels up to date, so the build's
inputs are the same by content. On that clone and build:

- ``signoff run signoff/sce_tile.toml --release`` (tile-so24): **SIGNOFF PASS**, 29 checks passing,
  ``record`` among them (15 figures compared with ``runs/signoff.csv``), not applicable antenna,
  faults, frozen, levels and rebuilt; release bars set.
- ``signoff run signoff/sce_top.toml --release`` (top-so24): **SIGNOFF PASS**, 30 checks passing,
  ``record`` and ``levels`` among them (16 figures compared), not applicable antenna, faults,
  frozen and rebuilt; release bars set; setup +51.0 ps at SS, hold +6.9 ps at FF.
- CI's test command on a clean clone of b766765 with an empty HOME: 6 targets passed, 0 failed.

Commit b766765 is tagged ``v1.1``.
