Release 1.0: top-r10 and tile-r10, signed off from an empty build folder
==========================================================================

The release build is ``make -j3 signoff SIGNOFF_ARGS=--record`` in a new clone of commit f6d6a7f,
with its build folder empty and the sign-off lock beside it, twelve threads in every stage
(``NUM_CORES`` 12). It started at 19:47:43. Without ``-k``, make stopped at 22:06 on the first
failing own check (``rc-top``) before it had started the top's sign-off, and
``make -k -j3 top-signoff own-checks SIGNOFF_ARGS=--record`` finished the goal on the same build
folder from 22:07, every stage up to date. The figures below were collected from that build
folder by ``scripts/release_figures.py``, which stops on any missing report or figure (it exits 1
on an empty folder).

Commit f6d6a7f is main at 3462acb (flow of 0223a4d, built as top-r07 to top-r09) plus the tiles'
own OCV at their clock pins in the top's SDCs and the GDS picture script. The commits after it
change no input of a stage (records, documents, ``scripts/release_figures.py``, the picture
script's layers, ``runs/signoff.csv`` and ``signoff/pending``), which the stage hashes confirm
(Release runs below).

Tools
-----

=================  ======================================================
Tool               Version
=================  ======================================================
signoff            1.6d
OpenROAD           26Q2 (with OpenSTA 3.1.0), OpenROAD-flow-scripts asap7
Yosys              0.69+post, with read_slang
KLayout            0.30.8
Icarus Verilog     13.0
Verilator          5.046
Python             3.11.7
=================  ======================================================

Stage times
-----------

From the stage stamps, which are written when a stage ends. The top's synthesis runs beside the
tile.

=====================  ==========  ===========================================
Stage                  Ended       Took
=====================  ==========  ===========================================
technology set-up      19:47:46    3 s
tile synthesis         19:48:17    31 s
tile placement         19:50:37    2.3 min (floorplan, global and detailed)
tile clock tree        19:52:07    1.5 min
tile global route      19:55:19    3.2 min
tile detailed route    20:11:29    16.2 min
tile final, views      20:13:27    2 min
tile sign-off          20:19:17    tile-so20, beside the top's synthesis
top synthesis          20:14:59    27 min from the start
top placement          20:17:55    3 min
top clock tree         20:22:43    4.8 min
top global route       20:30:28    7.8 min
top detailed route     21:14:11    43.7 min
top ECO                21:55:50    41.7 min (repair, every net routed again)
top final, views       21:59:45    3.9 min
own checks             22:06 to about 22:45
top sign-off           22:29:01    top-so20, 22 min
=====================  ==========  ===========================================

Verdicts
--------

- ``sce_tile``, tile-so20: **SIGNOFF PASS**, 28 checks passing, not applicable antenna, faults,
  frozen, levels, rebuilt and record.
- ``sce_top``, top-so20: **SIGNOFF PASS**, 29 checks passing (``levels``, ``drc``, ``lvs``, ``ir``,
  ``electrical`` and the die-area goal among them), not applicable antenna, faults, frozen,
  rebuilt and record.

Figures
-------

==============================  =====================================  ==================================
Figure                          ``sce_tile`` (tile-so20)               ``sce_top`` (top-so20)
==============================  =====================================  ==================================
setup, func SS                  +68.6 ps                               +36.6 ps
hold, func and shift FF         +6.2 ps                                +8.2 ps
clock skew / slew / latency     29.1 / 18.9 / 288.7 ps                 60.4 / 25.8 / 489.8 ps
static IR drop                  0.744%                                 1.645% VDD, 1.735% VSS
power at the workload (TT)      66.7 mW (56.4 mW register files)       311.2 mW (301.8 mW tiles, RAMs)
utilization                     52.0%                                  83.3%
die area                        11,022.4 um2                           70,567.2 um2
placed cells                    23,335                                 59,221 (45,756 logic)
wire                            151,547 um                             426,511 um
router / DRC violations         0 / 0                                  0 / 0
coverage, lines / branches      100% / 100%                            99.4% / 99.1%
mutants, all / control          100% / 85%                             93.3% / 95.0%
throughput (workload, lowest)   102.51 / 94.52                         102.51 / 94.52
==============================  =====================================  ==================================

At the top, the worst slew is 0.268 ns against 0.32 (``electrical``, top-so20), the die is 594.0 x
118.8 um and the tile 96.282 x 114.480 um (sign-off figures), the widest channel is 11.792 um at
the RAM columns and 11.718 um east of ``u_tile3`` (``build/top/reports/channels.rpt``), and the
chains hold 4,646, 4,645 and 1,585 of the top's flops and 2,286 and 2,285 of each tile's
(``scan_chains.txt`` of both levels, shifted by ``make scan-shift-top``).

The top's final reports give setup +36.6 ps at SS and hold +8.2 ps at FF in func, hold +12.8 ps at
FF in shift and 0 electrical violations in all four reports. The clock reaches the registers of
both levels between 458.1 and 529.4 ps at SS. The top's tree stage inserted 4,186 hold buffers
(3,897 on top-r09; the tiles' pins now carry 13 ps more hold uncertainty), global route 272 and the
ECO 177, and the ECO changed 453 nets and routed all 58,628 again.

Own checks
----------

==========================  ======  ============================================================
Check                       Result  Figures
==========================  ======  ============================================================
``make flat-timing``        PASS    skew 74.7 ps at SS and 69.9 ps at FF (limit 100), setup
                                    +36.6 ps at SS, hold +8.2 ps at FF (top-r09: -1.5 ps)
``make stage-margin-top``   PASS    45,848 endpoints met 85 ps at global route, 0 fail after
                                    extraction; the tile's final stage: 0 of 19,676 at 30 ps,
                                    9,210 scan enable pins not timed after
                                    extraction, as since tile-r02
``make scan-shift-top``     PASS    all 11 chains shift on the final netlist; the self-test fails
                                    chains 2 and 8 as expected
``make scan-shift-tile``    PASS    both chains; the self-test fails chain 0 as expected
``make vt-final``           PASS    SLVT 5.5% of 59,221 cells (top), 13.2% of 23,335 (tile)
``make rc-tile``            PASS    C table/RCX 1.036, 1.011, 0.988, 1.047 on M2 to M5
``make rc-broken``          PASS    the table scaled by 1.1 fails
``make flat-timing-broken`` PASS    a missing SPEF and one without every tenth net fail
``scripts/fourstate.sh``    PASS    no unknown control output over 14,536 samples
``make rc-top``             FAIL    C table/RCX M2 1.227 (16 nets), M3 0.936, M5 0.922, M6 0.881;
                                    M4 0.980 and M7 0.955 pass; R within 0.7%
==========================  ======  ============================================================

The top's RC table stays in ``signoff/pending``. Its cause is in runs/top-r09.rst and the README
(Open). The fit of this route measures all six layers for the first time and is kept in
``runs/rc-c05/top-r10.csv``.

Release runs
------------

Commit ccc57d1 adds this record, the README's table and the recorded sign-off figures
(``runs/signoff.csv``) to f6d6a7f. In a new clone of ccc57d1 with the release build folder linked
in, ``make tile-views top-views`` reported every stage of both levels up to date, so the build's
inputs are the same by content. On that clone and build:

- ``signoff run signoff/sce_tile.toml --release`` (tile-so21): **SIGNOFF PASS**, 29 checks passing,
  ``record`` among them (every main figure within 2% of ``runs/signoff.csv``), not applicable
  antenna, faults, frozen, levels and rebuilt; release bars set.
- ``signoff run signoff/sce_top.toml --release`` (top-so21): **SIGNOFF PASS**, 30 checks passing,
  ``record`` and ``levels`` among them, not applicable antenna, faults, frozen and rebuilt; release
  bars set.
- ``make handoff`` wrote the 30 hand-off files, whose checksums are ``runs/release-1.0/SHA256SUMS``
  (written by that target).

The README of ccc57d1 named f6d6a7f as the release commit, so the release runs were made again
on the commit that adds this section, the integration notes and the README's wording, and that
commit is tagged ``v1.0`` (results in the next section). The README's table was compared with
this record figure by figure before the tag.

Release runs at the tagged commit
---------------------------------

In a new clone of a8ff54e with the release build folder linked in, ``make tile-views top-views``
again reported every stage up to date. On that clone and build:

- ``signoff run signoff/sce_tile.toml --release`` (tile-so22): **SIGNOFF PASS**, 29 checks
  passing, release bars set; setup +68.6 ps at SS, hold +6.2 ps at FF.
- ``signoff run signoff/sce_top.toml --release`` (top-so22): **SIGNOFF PASS**, 30 checks passing,
  release bars set; setup +36.6 ps at SS, hold +8.2 ps at FF.
- CI's test command on a clean clone of a8ff54e with an empty HOME: 6 targets passed, 0 failed.

Commit a8ff54e is tagged ``v1.0``.
