top-r07: tile views with their wires, the tiles balanced on their register arrivals, long nets on the upper layers
==================================================================================================================

top-r07 is the top built by make from synthesis on tile-r07's views, written again, with every
change since top-r06 in one run (flow at 11f48cd, ten threads in every stage):

- the tile's timing views timed with their SPEF, which they had lacked (below);
- the tile's insertion for the level balance taken from its register arrivals, which the view
  session now writes beside each Liberty view, in place of the mean of the view's clock-tree arcs;
- a repeater on each clock tree net that reaches beyond 150 um (``TOP_MAX_WIRE_LENGTH``) from its
  driver: the 200 um feed net of the far gates' copies, whose slew failed top-r06;
- the global router's resistance-aware layer assignment in every global route of the top and in the
  ECO stage (top-t06a below);
- the top's RC table as the geometric mean of its fits on top-r05 and top-r06 (rc-c04).

The tile's database is tile-r07's, unchanged; only its views were written again.

The tile's views had no wires
-----------------------------

``flow/tile/views.tcl`` extracted the routed tile and wrote the SPEF, but never read it back, and
OpenRCX does not annotate the timer by itself. Every Liberty view of the tile up to tile-r07 was
therefore timed without any wire. The register arrivals after the clock pin, in the view session
(midpoint of early and late, pin driven ideally), and the view's clock-tree path arcs:

=======  =========================  =========================  =============================
Corner   without the SPEF           with the SPEF              clock-tree path arcs, min / max
=======  =========================  =========================  =============================
SS       192.0 (183.6 to 228.2) ps  240.2 (230.0 to 257.5) ps  177.8 / 232.1 ps, now 222.5 / 265.2 ps
TT       142.8 (136.2 to 171.2) ps  182.6 (173.9 to 198.7) ps
FF       115.2 (109.6 to 138.5) ps  150.8 (142.4 to 165.9) ps  106.8 / 140.5 ps, now 138.3 / 169.5 ps
=======  =========================  =========================  =============================

Flat timing on top-r06 put the tile's registers 217 to 245 ps (SS) and 145 to 169 ps (FF) after
the pin arrival of the top's report. One register traced in flat timing
(``u_tile0/u_act_buffer.g_entry[22].entry[0]``) took 256.2 ps from the tile's clock pin at SS, late
derate included, and 260.0 ps from the pin in the tile's own session with its SDC's driving cell.
The view with its SPEF agrees with flat timing; the view without it was 40 to 50 ps early. This is
the cause of the 30 ps that runs/top-r06.rst found between the level balance and flat timing. The
views' setup and hold arcs lacked the tile's wires as well: on top-r06 the path from ``scan_in[7]``
into ``u_tile3`` had +24.3 ps in flat timing, while the top's own report gave ``u_tile3/scan_in[1]``
+137.8 ps through the view.

The tile's own sign-off reads its database, not its views, so tile-so16 stands.

Global route with the long nets' layers
---------------------------------------

On top-r06, 288 of the 926 signal nets that reach more than 75 um from their driver ran over 30%
of their global-route guides on M2 and M3 (25,879 um of guide on M2), where R is 2.5 times that of
M6. The worst signal slews of top-so17 were on such nets: the net into ``u_tile3/act_col[8]`` ran
104 um on M2 and 86 um on M3 (0.330 ns at SS), and the scan enable of ``g_wgt[1].u_wgt_reader``'s
window registers 108 um on M2 (0.356 ns). Two repeats of top-r06's global-route stage from its
tree-stage database, with copies of the stage script:

=========  ===============================================  =================  ===============
Run        change                                           long nets >30% on  setup / hold at
                                                            M2 and M3; guide   end of stage
                                                            on M2 and on M6
=========  ===============================================  =================  ===============
top-r06    none                                             288; 25,879 and     +66.4 / +0.7 ps
                                                            57,935 um
top-t06a   ``global_route -resistance_aware`` on every      93; 8,631 and       +81.2 / +9.0 ps
           route of the stage                               86,472 um
top-t06b   every long net made dirty in a last incremental  288; guides         +66.4 / +0.7 ps
           route with M6 and M7 as the only layers          unchanged
=========  ===============================================  =================  ===============

top-t06b changed nothing: its guides were the same file as top-r06's, so the router keeps the layer
range of its first route. The flow takes top-t06a's option, at global route and in the ECO stage.

Stage by stage
--------------

Build log ``build/top_r07.log`` (make exit 0). Setup at SS and hold at FF in the func mode, from
each stage's own report:

=================  ========================================================  =========  ========
Stage (ended)      what the stage did                                        setup      hold
=================  ========================================================  =========  ========
place (06:27)      placement with repeaters every 150 um                     +104.3 ps  +11.8 ps
cts (06:33)        level balance in round 2: tiles 2.0 ps (SS) and 21.9 ps   +76.75 ps  +8.72 ps
                   (FF) from the top's mean; 3,897 hold buffers; one
                   repeater on the 163 um net ``clknet_1_1_0_core_clk``
global route       322 hold buffers; skew across both levels 78.6 ps (SS)    +70.89 ps  +8.44 ps
(06:43)            and 71.8 ps (FF); top registers 475.8 to 543.7 ps at SS
detailed route     0 violations; extracted: 112 slew violations, none on a   +55.8 ps   -3.7 ps
(07:49)            clock pin (worst ``_61455_/A`` 380 ps)
ECO (08:51)        58 slew buffers in 56 nets, 150 hold buffers, 413 nets    +58.4 ps   +10.0 ps
                   changed; 0 router violations; 0 electrical violations
final (08:52)      four reports (func and shift at SS and FF): 0 electrical  +31.2 ps   +8.4 ps
                   violations in each
=================  ========================================================  =========  ========

The final clock report at SS: the top's registers 465.4 to 533.3 ps (mean 496.3), the tiles' clock
pins 282.8 to 300.0 ps and the tiles' registers 512.8 to 557.5 ps, a skew of 92.1 ps across both
levels, against 100 ps.

The sign-off run and the own checks did not run on top-r07: the machine that held its build folder
was replaced before they started, and the build folder was lost with it. The next run, a build from
an empty folder at the commit after this record, takes its place.
