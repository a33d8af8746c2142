top-r11 and tile-r11: both levels from an empty build folder on the top RC table fitted on top-r10
===================================================================================================

``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` in a new clone of commit 542cec3, with an
empty build folder and the sign-off lock beside it, from 00:34 to 04:14. It is the release build of
release 1.1 (runs/release-1.1.rst). Against release 1.0 (top-r10) it changes two things at the top:

- the RC table fitted on top-r10's route (rc-c05, ``runs/rc-c05/top-r10.csv``), the first route
  that measured all six of the top's layers;
- the clock tree stage's estimate of the clock wire: the trees on R 0.0155 kohm/um and C 0.148
  fF/um and the tile trunk on 0.0152 and 0.126, fitted to top-r10's extraction
  (``scripts/clock_rc_probe.tcl``, runs/clock-rc/top-r10.txt, runs/top-t08.rst), in place of M5's
  and M6's figures.

The tile's inputs are those of tile-r10, and tile-r11 repeats it figure for figure. From the tree
stage to global route the top repeats top-t08 exactly (3,580 hold buffers, setup +65.5 ps).

Verdicts: tile-so23 **SIGNOFF PASS** (28 checks), top-so23 **SIGNOFF PASS** (29 checks, ``levels``,
``drc``, ``lvs``, ``ir`` and the die-area goal among them). Every own check passes but ``rc-top``.

Before and after, by class
--------------------------

===========================================  ==========================  ==========================
Figure (top unless named)                    top-r10 (release 1.0)       top-r11
===========================================  ==========================  ==========================
setup at SS, func (sign-off)                 +36.6 ps                    +51.0 ps
hold at FF, func / shift (sign-off)          +8.2 / +12.8 ps             +6.9 / +6.9 ps
worst slew, SS / FF (limit 0.32 ns)          0.268 ns                    0.287 / 0.304 ns
clock skew / latency (sign-off, top's own)   60.4 / 489.8 ps             49.8 / 526.0 ps
skew across both levels, flat, SS / FF       74.7 / 69.9 ps              58.6 / 71.4 ps
flat setup at SS / hold at FF                +36.6 / +8.2 ps             +51.0 / +4.5 ps
stage margin (85 ps at global route)         0 of 45,848 fail            0 of 45,846 fail
hold buffers: tree stage / global route /    4,186 / 272 / 177           3,580 / 272 / 125
ECO
nets changed by the ECO (all routed again)   453                         383 (58,060)
RC table C/OpenRCX, M2 M3 M4 M5 M6 M7        1.227 0.936 0.980 0.922     - 0.992 1.044 1.063
                                             0.881 0.955                 0.985 -
SLVT share (final database)                  5.5% of 59,221              5.6% of 58,583
wire                                         426,511 um                  414,323 um
===========================================  ==========================  ==========================

"-" is a layer with fewer than the check's 10 nets (M2 9 nets, 117.8 um; M7 7 nets, 318.1 um),
which the check counts as failed. R lies within 0.2% on every measured layer. Sign-off figures
from ``build/*/signoff/*/report.json`` and the own checks' outputs, collected by
``scripts/release_figures.py``; hold buffers and ECO nets from the stage logs.

Clock
-----

The tree stage's estimate of the top's registers now holds to extraction: 528.8 ps mean at SS at
the tree stage against 526.0 ps on the final database (on top-r10's final database the M5
estimate read 515.6 ps against the SPEF's 489.8 ps). Global route reads them 24.6 ps late (550.6 ps). The tiles' clock pins:

==============  ==================  ==================  ==================
Pin (SS / FF)   tree stage          global route        final (extracted)
==============  ==================  ==================  ==================
u_tile0         280.3 / 164.9 ps    297.2 / 171.6 ps    279.8 / 162.9 ps
u_tile1         268.6 / 165.1 ps    280.6 / 169.0 ps    274.4 / 168.1 ps
u_tile2         276.0 / 175.8 ps    287.1 / 178.5 ps    291.6 / 188.2 ps
u_tile3         268.7 / 178.7 ps    276.0 / 178.9 ps    280.2 / 187.4 ps
==============  ==================  ==================  ==================

From ``reports/4_cts_clock.txt``, ``5_1_grt_clock.txt`` and ``6_final_func_*_clock.txt``. The
pins' mean moves by +8.1 ps at SS and +5.5 ps at FF from the tree stage to extraction (top-r10:
the M6 estimate of its tree stage read the final pins 8.7 ps early at both corners,
runs/clock-rc/top-r10.txt). u_tile2 and u_tile3 come 15.6 and 11.5 ps later than
estimated at SS, u_tile0 and u_tile1 within 6 ps.

RC table
--------

The table fitted on top-r10 misses on top-r11 as well, the fourth table to do so at the top: M3,
M4 and M6 pass (C 0.992, 1.044, 0.985), M5 reads 1.063 on 37 nets (1,061 um), and M2 and M7 keep
fewer than 10 single-layer nets (9 and 7), so the check does not measure them. The check takes only
nets longer than 10 um with 90% of their length on one layer, and the top's long nets run on M6
(673 nets, 66.2 mm) with short vertical legs, so M2, M5 and M7 hold few such nets on any route, and
their ratios follow the nets that happen to qualify: M2 read 1.227 on 16 nets on top-r10 and M5
0.922 there, 1.063 here, on tables that were exact for the previous route. A table fitted on this
route would again be exact for it and no better for the next. This stays in ``signoff/pending``.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the tree stage, with the nominal skew timed without derates
(runs/hold-buffers.rst): 162 of the 3,580 buffers come from nominal skew that a balanced tree
could remove; the rest are OCV on the unshared clock path against data paths of 30 to 40 ps,
three quarters of them on scan links and the settings pipeline's register copies. top-t11 removes
1,498 of them with useful skew on those copies (runs/top-t10.rst); it is not in this build.
