Bangka-SCE flow baseline
========================

Bangka-SCE is built at two levels in the ASAP7 kit. The tile ``sce_tile`` is hardened once and
placed four times in the top ``sce_top``. The design holds 38 SRAM macros and runs its core clock
at 1.0 GHz. Both levels run the same chain, and the next NPU blocks will reuse it.

Flow
----

Synthesis runs flat in OpenROAD-flow-scripts at the slow corner, with all three flavours and the
project's don't-use list. Our Tcl stages then run in OpenROAD. The floorplan adds the scan swap and
power grid, and placement stitches the chains, buffers the ports and repairs. The clock tree is
built at SS and then balanced and repaired at SS and FF together in a second session. Global route
repairs, with a session at FF alone for slew in the tile. Detailed route, the final stage
(extraction, GDS, a report per mode and corner) and the views, one corner per session, follow.

A view session extracts the routed block, writes the SPEF and reads it back before it writes the
Liberty model: OpenRCX does not annotate the timer by itself, and until tile-r07 the tile's views
were written without any wire (its registers 192.0 ps after the clock pin at SS instead of
240.2 ps). The session reads the SDC without its driving cells, since the model would count them
into every arc, and writes the registers' clock arrivals after the pin beside each Liberty view
(``sce_tile_CORNER_insertion.txt``). The top balances its tree against that file; the view's clock
tree path arcs give only the earliest and latest sink.

The views are nominal: ``write_timing_model`` leaves ``set_timing_derate`` out (the tile's fast
view of tile-r09 written with and without the derates is the same file), and its checks are single
values with no slew table. At the top, the 5% OCV of the SDC reaches the views' arcs but not the
tile's own clock and data paths behind a check, which flat timing derates. On top-r09 this put a
hold path into ``u_tile1`` at +9.7 ps through the view and -1.5 ps flat (runs/top-r09.rst). The
top's SDCs therefore carry the tile's own OCV as uncertainty on the tiles' clock pins, derived from
the views' figures: hold 8 + 13 ps (0.05 x (165.9 ps latest register after the pin at FF + 86 ps
longest data path behind an input)), setup 30 + 24 ps (0.05 x (257.5 + 210) ps at SS). The block is
guarded by the presence of the tile's Liberty cell, so flat timing, which reads the tile as a
module, leaves it out. A later block with its own views derives both figures again from them.

Each stage writes a database and a stamp. ``flow/run_stage.sh`` hashes the inputs, settings and
command of a stage, so make restarts from the first stage whose inputs changed. The top's ECO stage
(``flow/top/eco.tcl``) follows detailed route. It repairs slew, setup and hold on the routed
database's own extraction, legalizes only the new and resized cells, and lets global route give new
guides to the changed nets alone. Before the repair it splits each clock leaf net whose register
clock pins read over ``TOP_ECO_CLOCK_SLEW`` (45 ps) on that extraction: the far half of the
registers moves to a new buffer at their centre, fed as the leaf buffer is. A leaf's wire is on M2
and M3, whose resistance sets the slew at its far registers (68.1 ps at TT against sign-off's 60 on
top-r14, with 21 ps at the buffer). The detailed router has no incremental mode: in a session of its
own on a routed database it routes every net again, over the old wires (top-e01) or against them
(top-e02, top-e03), and a second call inside the routing session did the same on the flow's gcd example.
The stage therefore removes every signal wire and routes the die again inside the kept guides
(top-e04). That second route moves the clock leaf wires too: on top-r16 a leaf net grew from 16.8 to
22.4 fF, and two scan links that the ECO had left at +10 ps or more missed hold by 4.2 ps at FF.
The hold trim stage (``flow/top/hold_trim.tcl``) therefore follows the ECO. It extracts the routed
database as the final stage does and, for each hold path under ``TOP_TRIM_HOLD_MARGIN`` (5 ps),
swaps the launching register and then the data path's cells to the next slower flavour (SLVT to
LVT, LVT to RVT). An ASAP7 cell's three flavours have the same size and pin shapes and differ only
in their implant layers, so the swap changes no wire, and the final stage's extraction is the one
that the trim read. Extraction drops the router's patches from a database, so the session that
chooses the swaps writes only their list, and ``flow/top/hold_trim_apply.tcl`` applies it to the
ECO's routed database in a session of its own. A swap stays only if every pin of the cell keeps its setup slack above
``TOP_TRIM_SETUP_FLOOR`` (20 ps) or its value before, and its hold slack above the margin or its
value before, and the die's worst setup slack does not fall. ``make own-checks`` runs the own
checks on the final databases.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/make_tech.py``, and both synthesis targets depend on it. The script
reads the installed kit in ``$FLOW_HOME/platforms/asap7``. It takes the don't-use list of
``config.mk``, the SS Liberty of the three flavours (606 cells, 202 each), the layer and via values
of ``setRC.tcl`` and, as a cross-check of R, ``rcx_patterns.rules``. The kit's LEF, Liberty and
decks are read in place and never edited or copied (the plan, section Flow). The script stops if one
of its own patterns or cells is missing from the kit's Liberty, or if ``setRC.tcl`` or
a level's ``flow/tech/rc_fit_<level>.tcl`` has no value for one of its signal layers. Its stamp
covers only the script, ``config.mk``, ``setRC.tcl`` and the two fit files, so a change to the kit's Liberty or extraction
rules alone does not rerun it.

===================  ==========================================  ===================================
File                 Content                                     Read by
===================  ==========================================  ===================================
dont_use.txt         9 don't-use patterns                        ORFS synthesis, repair stages
vt.tcl               flavours, SLVT pattern, cap 0.28, 202 SLVT  tile load scripts, ``check_vt.tcl``
layers_<level>.tcl   signal, clock, top and supply layers        floorplan and later stages
layers_<level>.mk    the same limits as ORFS variables           no make file
layer_rc_<level>.tcl R and C of M2 to M7, R of M8, M9 and vias   ``wire_rc_<level>.tcl``, RC check,
                                                                 ``repeater_spacing.py`` (top)
layer_rc_<level>.csv the same values, the rules' R, the source   no stage
wire_rc_<level>.tcl  mean signal RC, clock on the top layer      every stage before extraction
cts_buffers.txt      BUFx4, x8, x12f and x16f in LVT             tile and top ``cts.tcl``
hold_cells.txt       BUFx2 and BUFx3 in RVT                      no stage
===================  ==========================================  ===================================

The set-up only restricts the kit and adds no cell, layer or rule. ``setRC.tcl`` gives M8 and M9 no
resistance, and the drop analysis stops without it (PSM-0021), so the script gives them the
extraction rules' values of 8.4e-3 and 8.9e-3 kohm/um. The top takes its flavours from ``TOP_VT``
in ``flow/top/top.mk`` rather than from ``vt.tcl``.

- The platform's patterns come from its ``config.mk``, whose comment gives "to ease congestion".
  Scan flops enter only through the scan swap (``flow/tile/scan_swap.tcl``, DFFHQN to SDFHx1). The
  clock gates are the RTL's ICGx1, which ``cts.tcl`` swaps to ICGx4 LVT.
- Our own patterns bar DFFHQx4, which has no scan twin. The negative-edge flops and the latches
  would escape the scan swap, which replaces DFFHQN only.
- The clock-tree buffers are LVT, so one flavour keeps the tree scaling alike between corners.
  The RVT ICGx1 scaled by 2.7 from SS to FF against about 1.8 for the LVT buffers, and left the
  free registers 23 ps late at SS and 36 ps at FF (tile-c01).
- No comment, plan or record gives the reason for the hold cells. No stage reads their list,
  because ``repair_timing -hold`` picks from every cell not on the don't-use list.

The 9 don't-use patterns match 276 cells of the SS Liberty, 92 a flavour.

======================  ==========================  ======================  =====
Family                  Pattern                     Written by              Cells
======================  ==========================  ======================  =====
x1p5 drives             ``*x1p*_ASAP7*``            platform ``config.mk``  6
fractional drives       ``*xp*_ASAP7*``             platform ``config.mk``  183
scan flops              ``SDF*``                    platform ``config.mk``  24
clock gates             ``ICG*``                    platform ``config.mk``  30
flop without scan twin  ``DFFHQx4_ASAP7_75t_*``     ``make_tech.py``        3
negative-edge flops     ``DFFLQx4``, ``DFFLQN*``    ``make_tech.py``        3 + 9
latches                 ``DHLx*``, ``DLLx*``        ``make_tech.py``        9 + 9
======================  ==========================  ======================  =====

SLVT cap
--------

At most 28% of the placed standard cells may be SLVT, with taps, fillers, spacers, end caps and
macros not counted, and LVT is open (the plan, section Flow). ``flow/tech/check_vt.tcl`` counts the
``*_ASAP7_75t_SL`` masters and fails above the cap, with exit code 1 on ``VT_DB`` and an error
inside a session. ``VT_SLVT_CAP`` overrides the cap for a trial. The check runs in each level's
placement report and in ``make vt-final`` on both final databases. CI runs it on the tile's global
placement and on a copy where ``flow/tile/break_vt.tcl`` swaps every cell with an SLVT twin to it,
which must fail (``check-tile-vt``, ``check-vt-broken``).

We hold the share by the choice of flavour. Synthesis maps with all three for delay, with LVT
first for the flops, ties and clock buffers and RVT for the cells that the RTL instantiates (ICGx1,
DFFASRHQNx1). With its hierarchy kept the tile had 6% more cells and 35.6% SLVT against 21.2% flat
(tile-s01, tile-s02). Mapping the top for area with LVT and RVT alone makes the requantizers fast
enough but costs about 11,000 cells (top-p01). Repair after placement may choose SLVT, and no stage
checks the share again.

=================  ========  ======================
Database           Run       SLVT share
=================  ========  ======================
tile, placed       tile-r05  16.7%, 2,998 of 17,935
tile, final        tile-r06  13.1%, 3,068 of 23,476
top, placed        top-r05   5.7%, 2,757 of 48,481
top, final         top-r05   5.4%, 3,213 of 59,830
=================  ========  ======================

Layer limits
------------

The limits come from ``LEVEL_LAYERS`` in ``make_tech.py`` and the grids of ``flow/tile/pdn.tcl``
and ``flow/top/pdn.tcl`` (the plan, section Floorplan). M1 holds the cell pins at both levels.

===========  ===========================  ================================================
Item         Tile                         Top
===========  ===========================  ================================================
Signals      M2 to M5                     M2 to M7
Clock        M4 to M5, estimated on M5    M2 to M6, trunk on M6; estimated on clock wire
                                          fitted to extraction (the plan, Clock trunk)
Supply       M1 and M2 rails, M5 straps   M1 and M2 rails, M5 straps every 5.4 um, M8 pairs
             0.12 um every 5.4 um         of 0.6 um every 7.04 um, M9 2.0 um every 10 um
Supply pins  the M5 straps                M9
Signal pins  M4, west edge                M4 and M6 in turn, west edge
===========  ===========================  ================================================

The tile uses nothing above M5, so that the top can cross it on M6, the only horizontal layer left
over a tile. The top keeps M6 and M7 free of supply (top-p09, top-g15). Each M8 line over a tile
drops stacks that close M6 across its band. Pairs every 3.334 um closed over half of it and the
global route overflowed (top-g13). Pairs every 7.04 um close about a quarter and route (top-g15).

RC table
--------

Each level has its own table of R and C per layer, used by its stages before extraction. It must
lie within 5% of OpenRCX on this design (the plan, section Flow). ``scripts/rc_correlation.py``
checks a table on a routed database and its OpenRCX SPEF.

- Only nets longer than 10 um with at least 90% of their routed length on one layer are used, and
  nets with a non-default rule (the clock tree) are left out.
- The SPEF's wire R is taken less the via cuts that the net passes, and all of its C is wire C.
- A layer's ratio is the table's summed R or C over OpenRCX's, over its nets. A layer passes when
  both ratios lie within 5%. A layer with fewer than 10 nets is not measured and fails.
- The fitted value of a layer is the table's value divided by its ratio.
- ``make rc-tile`` measures M2 to M5 on the tile against ``layer_rc_tile.tcl``, and ``make rc-top``
  measures M2 to M7 on the top against ``layer_rc_top.tcl``.
- ``make rc-broken`` raises every R and C of the tile's table by 10%, and the check must fail all
  four tile layers. It did, with ratios of 1.07 to 1.15 (rc-c01) and 1.07 to 1.13 (rc-c02).

``flow/tech/rc_fit.py`` reads the CSVs that ``rc_correlation.py --fit-csv`` wrote for each level
(``--level LEVEL=CSV[,CSV...]``) and writes ``flow/tech/rc_fit_tile.tcl`` and
``flow/tech/rc_fit_top.tcl``, each with the ratios of the runs that it was fitted on in its header.
With several routes of a level, each layer takes the geometric mean of the routes' fitted R and C.
``flow/tech/make_tech.py`` takes the signal layers of each level from its file and the other layers
from the platform. ``make rc-fit`` fits both files from the CSVs kept in ``runs/`` (``RC_FIT_TILE``,
``RC_FIT_TOP``); ``make rc-tile`` and ``make rc-top`` write a new CSV of each level's latest route
under ``build/own/rc``. We run the fit only when a new one is wanted, because every stage of a level
depends on its table.

A table fitted on one route is exact for that route, and the next route of the same level moved by
up to 5.4% (the top's M5 read 1.054 on top-r06 against a table fitted on top-r05, and the tile's M5
moved by 4.7% from tile-r06 to tile-r07). The top's table is therefore the geometric mean of top-r05
and top-r06 (rc-c04, ``runs/rc-c04``), which lies within 2.7% of both routes' fits on every layer
(M5: 0.974 of top-r05's fit and 1.027 of top-r06's). The tile's table stays fitted on tile-r06
(rc-c03): it is within 5% on tile-r07, and a new table would rebuild the tile.

The top's table no longer holds on top-r07 to top-r09, which route the long nets with the global
router's resistance-aware layer assignment. On top-r09 (``make rc-top``) 637 nets and 63.2 mm count
as M6 nets against 340 nets and 21.0 mm on top-r06, and the table's C reads 0.883 of OpenRCX's on
M6, 0.932 on M3, 0.931 on M5 and 1.261 on M2, whose nets fell to 17 (330 um); M4 passes (1.010) and
R lies within 0.5%. M7 keeps only 8 nets, under the check's 10, and is not measured. That route's
fit is kept in ``runs/rc-c05/top-r09.csv`` but not applied: ``rc_fit.py`` takes a layer only when
every route measured it, so a table from top-r09 would return M7 to the platform's value. The top's
RC correlation is open (``signoff/pending``).

The fit of top-r10's route, the first to measure all six layers, became the top's table (rc-c05,
``RC_FIT_TOP`` = ``runs/rc-c05/top-r10.csv``). On top-r11, routed on it, M3, M4 and M6 pass (C 0.992,
1.044 and 0.985), M5 reads 1.063 on 37 nets (1,061 um), and M2 and M7 keep 9 and 7 single-layer
nets, under the check's 10 (runs/top-r11.rst). The top's long nets run on M6 with short vertical
legs, so M2, M5 and M7 carry few nets that lie 90% on one layer, and their ratios follow the few
that qualify on each route. Four tables have now missed at the top.

Until top-r05 one table served both levels (rc-c02, the geometric mean of tile-r04's and top-r04's
fits). Routed on it, top-r05 and tile-r06 missed 5% on M4 and M5 at both levels, and the levels'
own M4 fits lay 20% apart, so each level now has its own table (rc-c03, fitted on tile-r06 and
top-r05). The columns give the table's C over OpenRCX's.

=====  ===========  ==========  ===========  ==========  ==========  ==========
Layer  tile C       top C       shared C     tile-r06 on top-r05 on  top/tile
       (fF/um)      (fF/um)     (fF/um)      shared      shared      fit
=====  ===========  ==========  ===========  ==========  ==========  ==========
M2     0.179336     0.184993    0.177552     0.990       0.960       1.032
M3     0.166120     0.162501    0.161396     0.972       0.993       0.978
M4     0.159360     0.191378    0.168276     1.056       0.879       1.201
M5     0.165210     0.174889    0.156905     0.950       0.897       1.059
M6                  0.124563    0.129004                 1.036
M7                  0.179937    0.177141                 0.984
=====  ===========  ==========  ===========  ==========  ==========  ==========

- R lies within 1% at both levels (0.991 to 1.008 on top-r05, 0.999 to 1.002 on tile-r06), and the
  fitted R lies within 1.0% of the rules' minimum-width R on every layer (``layer_rc_LEVEL.csv``).
- The tile's M2 has 13 nets on tile-r06 (10, the minimum, on tile-r04). The top's M7 has 30 nets
  (673 um) on top-r05, because the top's vertical legs are short. Every other layer has 43 or more.
- The stages' wire values are the means over each level's signal layers: 0.0246806 kohm/um and
  0.167506 fF/um in the tile, and 0.0205476 kohm/um and 0.16971 fF/um at the top.
- A table fitted on a level's own route is exact for that route. The next route of the level is
  placed and repaired on the new values, so its check is the measure of the table.

On tile-r02 the platform's values were up to 52% off (R 1.515 on M2, rc-c01). On top-r04 the top's
own fit moved the worst setup estimate at global route by only 12.6 ps of the 86 ps lost to
extraction. With the shared table and repeaters every 145 um, that path (``u_tile3/scan_in[0]``)
had 105.8 ps extracted on top-r05, though it still lost 66.9 ps from global route to extraction.

Stage margins
-------------

Each stage repairs setup to a margin that covers what its endpoints lose by the next stage's
estimate. The plan, section Stage margins, derives each margin from top-r04 and tile-r04 as the
largest such loss among the endpoints within 100 ps of failing, rounded up to 5 ps. No endpoint was
that close at placement, so the placement margin does no work at either level. The top takes the
derived margins, and the tile keeps its earlier settings, which cover them. Hold and slew margins
are set, not derived.

=====  ============  =========================  =======  =====  =================================
Level  Stage         Setting                    Derived  Set    Applied in
=====  ============  =========================  =======  =====  =================================
top    placement     ``TOP_SETUP_MARGIN``       0 ps     0 ps   ``place.tcl``
top    clock tree    ``TOP_CTS_SETUP_MARGIN``   70 ps    70 ps  ``cts_repair.tcl``
top    global route  ``TOP_GRT_SETUP_MARGIN``   85 ps    85 ps  ``global_route.tcl``, check
top    tree, route   ``TOP_HOLD_MARGIN``                 10 ps  ``cts_repair.tcl``, global route
top    global route  ``TOP_GRT_SLEW_MARGIN``             25%    ``global_route.tcl``
tile   placement     ``TILE_SETUP_MARGIN``      0 ps     50 ps  ``place.tcl``
tile   clock tree    ``TILE_CTS_SETUP_MARGIN``  15 ps    30 ps  ``cts_repair.tcl``
tile   global route  ``TILE_GRT_SETUP_MARGIN``  5 ps     30 ps  ``global_route.tcl``, check
tile   tree, route   ``TILE_HOLD_MARGIN``                15 ps  ``cts_repair.tcl``, global route
tile   global route  ``TILE_FAST_SLEW_MARGIN``           20%    ``slew_fast.tcl``, FF alone
=====  ============  =========================  =======  =====  =================================

The slew margins cover nets that the global route reads short. Extraction read 1.2 times the
global-route slew of the one tile net that failed sign-off at FF (tile-e01), and put the drain
wires of top-r02 from ``u_tile3`` 27% over the limit where repair had passed them. The ECO stage
repairs to 10 ps setup, 10 ps hold and 25% slew on extracted parasitics.

The same rule on the runs built with these settings gives 5, 10 and 50 ps on top-r05 and 0, 20 and
0 ps on tile-r06 (the plan, section Stage margins). The top's placement figure comes from one
endpoint that loses 2.8 ps, and its global-route figure from ``g_requant[2].u_requant.biased[32]``
(93.4 ps at global route, 47.2 ps extracted). The largest loss of a near-critical endpoint from
global route to extraction fell from 81.3 ps on top-r04 to 46.2 ps. The settings are unchanged.
The hold margin did not cover top-r05, whose global-route repair ended at +4.0 ps and lost another
14.5 ps to extraction.

``flow/tile/stage_margin.py`` checks that no endpoint that met the global-route margin fails after
extraction. The tile's final stage runs it, and the top runs it as ``make stage-margin-top``. With
30 ps, none of the 19,676 tile endpoints that met the margin failed on tile-r04, tile-r05 or
tile-r06. On top-r04, with the 30 ps of that flow, 1 of 45,844 failed
(``u_tile3/scan_in[0]``, +40.5 ps at global route, -39.3 ps extracted), and on top-r05 none of the
45,847 that met 85 ps.
The record Stage margins: derivation and outcome lists the endpoints within each level's margins
and their outcome.

What a later block takes over
-----------------------------

A new block reuses these as they stand:

- ``flow/tech/make_tech.py`` and its lists, which do not depend on the level (a new level adds its
  entry in ``LEVEL_LAYERS``)
- the checks, ``check_vt.tcl`` with its broken copy, ``scripts/rc_correlation.py``,
  ``flow/tech/rc_fit.py`` (any number of ``--level`` CSVs), ``flow/tile/stage_margin.py``,
  ``scripts/check_floorplan.py`` (tile or top so far), flat timing and scan shift
- the flow and its stage scripts as described under Flow, with endpoint slack files for the
  margin check and the own checks outside the chain

It derives these again on its own floorplan and routes:

- the outline, with utilization, growth factor (1.24 from tile-r01), aspect and channel widths
  (the tile's 6 um pin channel from a register file's 145 nets, at most 12 um in the top, as in the
  plan, sections Floorplan and Budgets)
- the grid, with strap widths and pitches, the M8 and M9 pitch (7.04 um from the tiles' feed rows
  and the global route, top-g15), the feed points and the macro snap grid (0.432 x 2.16 um)
- the RC fit, with at least 10 nets on each layer it routes, and the setup and slew margins from
  its own slack losses between stages
- repeater size and spacing, which ``flow/top/repeater_spacing.py`` derives from the fitted table
  and the kit's SS Liberty (BUFx6f every 150 um on M6 for the top) and ``flow/top/long_nets.tcl``
  applies at placement and global route through ``TOP_MAX_WIRE_LENGTH`` and ``TOP_REPEATER_SIZE``
  (the plan, section Long nets and repeaters)
- the clock-tree settings (cluster size and diameter, delay step, leaf share), the routing layer
  adjustments (0.25 per layer at both levels), the placement density (0.62 in the tile, 0.78 in
  the top), the port budgets and the IR split
