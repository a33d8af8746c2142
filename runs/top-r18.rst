top-r18: top-r16's layout with the hold trim stage
==================================================

top-r16, the top run of RTL d9d87b2, missed hold by 4.2 ps at FF on two scan links in
``g_wgt[2].u_wgt_reader.g_entry[2]`` (top-so28, runs/top-r16.rst). top-r18 takes that build
through a new stage between the ECO and the final stage, the hold trim
(``flow/top/hold_trim.tcl`` and ``flow/top/hold_trim_apply.tcl``), and signs both levels off.

The build folder is a copy of top-r16's (``cp -a`` of its technology, tile and top folders), in
a new clone. Every stage up to the ECO was up to date by its content stamp, so the ECO's routed
database (``5_eco.odb``) is top-r16's own. ``make -k -j3 signoff SIGNOFF_ARGS=--record
NUM_CORES=12`` ran the trim, the final stage, the views, both sign-offs and the own checks.

Why a trim, and why by threshold voltage
----------------------------------------

The ECO stage repairs hold on the routed database's extraction and then routes every net again
inside the kept guides, because the detailed router has no incremental mode (runs/top-e04.rst).
That route moves clock leaf wires as well as signal wires: the capture side's leaf net
``clknet_leaf_13_core_clk`` read 16.8 fF on the ECO's extraction and 22.4 fF on the final one.
Any repair that adds cells needs that route again, and one trial with a higher ECO margin
(top-r17) found 9,900 endpoints to repair. A threshold voltage swap needs no route: the three
flavours of an ASAP7 cell have the same size and pin shapes (the LEF macros of ``SDFHx1`` in the
three flavours differ only in their ``LVTN``/``RVTN``/``SLVTN`` obstruction layers), so the
final stage's extraction is the trim's, and the timing that the trim reads is the timing that
sign-off reads.

The trim extracts ``5_eco.odb`` as the final stage does, loads SS and FF, and for each endpoint
under 5 ps of hold swaps the launching register and then the data path's cells, one flavour slower
at a time, keeping a swap only while the setup and hold slack through every pin of the cell stay
above 20 ps and 5 ps (or their values before) and the die's worst setup slack does not fall.

The stage's lines::

    trim: before, worst setup 15.07 ps, worst hold -4.22 ps
    trim: round 1, 4 endpoints under 5 ps of hold
    drn_data[3]$_DFF_P_                       SDFHx1 L to R  ...g_entry[2].entry_data[0]/SI   -4.22 to  7.53 ps
    g_wgt[2].u_wgt_reader.position_value[19]  SDFHx1 L to R  ...g_entry[2].entry_data[46]/SI  -0.02 to 10.95 ps
    act_credit_landed[0]$_DFF_P_              SDFHx1 L to R  ...g_entry[2].entry_data[35]/SI   2.23 to 13.63 ps
    g_wgt[0].u_wgt_reader.position_value[13]  SDFHx1 L to R  ...wgt_value[13]/D                4.35 to 12.48 ps
    trim: round 2, 0 endpoints under 5 ps of hold
    trim: 4 swaps on 4 cells; worst setup 15.07 to 15.07 ps, worst hold -4.22 to 5.24 ps

The session's figures before the swaps, setup +15.07 ps and hold -4.22 ps, are top-so28's. The
final stage's reports after the swaps: func SS setup +15.1 ps, func FF hold +5.2 ps, shift FF
hold +11.0 ps. The stage took two minutes.

The first form of the stage
---------------------------

The first form wrote its database from the session that had run the extraction. Extraction drops
the router's patches from a database (the final stage writes its database before extracting for
that reason), and sign-off of that layout (top-so29, beside tile-so28's SIGNOFF PASS) failed
``routing`` with thousands of minimum-area and corner-spacing violations on M2 to M6, and ``lvs``
with 14 wires of the database missing from the GDS. The chosen swaps are now written as a list,
and a second session applies them to ``5_eco.odb`` without extracting (commit 646e4c4). The swaps
were the same four.

Sign-off
--------

- ``sce_tile`` (tile-so29, and tile-so28 before it): **SIGNOFF PASS**, 28 checks; the tile is
  unchanged.
- ``sce_top`` (top-so30, in the same make): every check but ``slack`` passed, and ``slack``
  failed only on its pending row: "nothing fails under the pending row sce_top:slack: remove the
  row". With the row removed (commit 78b0391), ``signoff run signoff/sce_top.toml -j 6 --record``
  on the same build (top-so31) gives **SIGNOFF PASS**, 29 checks, ``drc``, ``lvs``, ``routing``,
  ``slack``, ``clocks`` and ``ir`` among them. ``runs/signoff.csv`` holds its figures.

==============================  ======================  ======================
Figure                          top-so28 (top-r16)      top-so31 (top-r18)
==============================  ======================  ======================
setup, func SS                  +15.1 ps                +15.1 ps
hold, func and shift FF         -4.2 ps (2 endpoints)   +5.2 ps
clock skew / slew / latency     68.1 / 41.0 / 534.8 ps  68.1 / 41.0 / 534.8 ps
static IR drop                  1.735%                  1.735%
power at the workload (TT)      311.6 mW                311.6 mW
utilization                     83.5%                   83.5%
cells, synthesis / placed       49,807 / 60,181         49,807 / 60,181
wire                            416,501 um              416,501 um
router / DRC violations         0 / 0                   0 / 0
coverage, lines / branches      99.5% / 99.1%           99.5% / 99.1%
mutants, all / control          93.3% / 95.0%           93.3% / 95.0%
==============================  ======================  ======================

Own checks (the same make, on the trimmed databases)
----------------------------------------------------

- ``make flat-timing``: PASS; skew 68.7 ps at SS and 53.8 ps at FF, setup +15.1 ps, hold +5.2 ps.
- ``make stage-margin-top``: PASS, 45,960 endpoints met 85 ps at global route and none fails after
  extraction.
- ``make scan-shift-top`` and ``make scan-shift-tile``: all 11 and both chains shift; the
  self-tests fail the cut chains (chains 2 and 8 at the top, chain 0 in the tile).
- ``make vt-final``: SLVT 6.0% (3,594 of 60,181 cells) at the top, 13.2% in the tile.
- ``scripts/fourstate.sh``: no unknown control output over 14,536 samples.
- ``make rc-top``: M3 0.996, M4 0.988, M5 1.001 and M6 0.977 pass; M2 and M7 have fewer than 10
  single-layer nets and are not measured, so the check fails as before (``rc_correlation`` in
  ``signoff/pending``). ``make rc-tile`` passes.

Arbitration trial
-----------------

runs/top-r16.rst lists 9 of 165 probe stripes that ran 1 to 3 cycles slower on d9d87b2 than on
f0bbee2, most with four loaded tiles, where reads let ahead in several tiles add up against one
packet. One trial, outside the repository, let a read go ahead only while every tile with a job
had more work left than the decoder's time (each reader's own condition, ANDed over the four).
On the same 165 stripes it made 63 slower than d9d87b2, by up to 320 cycles, and 8 faster by up to
5 cycles. Of the 9 stripes, it brought 2 back to f0bbee2's cycles and made 7 slower still. A tile
whose reads are held back runs dry, which costs more than the packet's delay, so the per-tile rule
stays.
