top-r14: main with the weight-macro arbitration's lower bound, from an empty build folder
========================================================================================

``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from 00:58 in a new clone of f0bbee2,
whose build folder holds only a copy of tile-r13's stages (the tile's inputs are unchanged, so
every tile stage is up to date by its content stamp). The top's RTL is that of f0bbee2; its tree
stage is that of a7762ed.

- tile-r14 = tile-r13 = tile-r11: SIGNOFF PASS, 28 checks, on this commit's bench and RTL.
- Synthesis: 49,555 cells, 46,529 without buffers and ties (at most 48,000; top-r13 48,860,
  release 1.1 45,756), 10,923 flops.
- Tree stage: 2,016 hold buffers, setup +73.2 ps, hold +8.8 ps. No leaf net of a weight reader's
  gated clock reaches more than 46 register pins (top-r13: 114 on one leaf of reader 2).
- Global route: 429 hold buffers, setup +83.7 ps, hold +9.3 ps (top-r13: +79.5 and +9.9).
- Detailed route: 0 violations (ended about 02:30).
- ECO: on the routed database's extraction setup +31.1 ps and hold -4.6 ps; 55 buffers and 297
  hold buffers, 688 nets changed, setup +44.2 ps and hold +10.0 ps on that extraction (top-r13:
  +41.2 and +1.9 as routed, 374 hold buffers).

The session that started this build ended in the ECO's routing (2 violations in its later passes at
03:10). ``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` was then run again on the same
folder, with the clone moved on to eb9c592, which changes only records and documents: every stage up to detailed route was up to date by its content stamp, and the ECO
stage ran again from the routed database with the same result before its routing (setup +31.1 ps
and hold -4.6 ps on the extraction).

- ECO routing: 19,284 violations after iteration 0, 2 from iteration 4 to 6, and 0 after iteration 7; the stage took 57
  minutes (03:20 to 04:17).
- Final reports: setup +16.0 ps at SS, hold +8.5 ps at FF in func and +11.5 ps in shift; skew
  across both levels 72.2 ps at SS and 50.6 ps at FF.
- Own checks: ``make flat-timing`` passes (spread 69.8 ps, setup +16.0 ps); ``make
  stage-margin-top`` passes (45,959 endpoints met 85 ps at global route, 0 fail after
  extraction); all 11 scan chains shift; SLVT 5.1% of 57,395 cells; ``rc-top`` 4 of 6 layers
  within 5%, as before.
- tile-so on this commit: SIGNOFF PASS, 28 checks.
- Top sign-off: **FAIL** on ``clocks``: clock slew 68.1 ps at TT against 60, on 19 register pins
  of one leaf of ``g_wgt[3].u_wgt_reader``'s gated clock, in func and in shift. Every other
  check that finished passed, among them ``slack`` (setup +16.1 ps at SS, hold +8.5 ps at FF),
  ``electrical``, ``lvs``, ``routing``, ``ir``, ``power``, ``size``, ``bench``, ``coverage`` and
  ``mutants``; ``drc`` was stopped unfinished once the cause was known.

Cause of the clock slew
-----------------------

The failing leaf, ``clknet_4_7__leaf_g_wgt[3].u_wgt_reader.gated_clk``, has 45 registers within
12 x 11 um, and its BUFx16f stands at the east end of them. The buffer's own output slew is 21 ps
at TT; the wire, 54 um on M2 and M3 with 4.3 kOhm in all, takes it to 68.1 ps at the far registers
and adds 22 ps of delay (``report_checks`` on sign-off's TT parasitics). The slews read the same at
SS (70.7 ps) and FF (70.0 ps), so the wire's resistance, not the cell, sets them. A second leaf of
``g_wgt[1].u_wgt_reader`` with 39 registers reached 46 ps. No leaf of this build is over the tree
stage's reach of 25 um, so that rule does not catch it.

The fix is an ECO step (commit e65c32e, ``flow/top/eco.tcl``, section CLOCK LEAF SPLIT): on the
routed extraction, every leaf net with a register clock pin over 45 ps at either corner moves the
half of its registers farthest from its buffer to a new buffer of the same master at their centre,
fed by the leaf buffer's own input. On this build's routed database it splits these two leaves
(69.5 and 49.9 ps at SS), and the placement estimate after the split reads 37.5 ps at worst. The
build with it is top-r15.
