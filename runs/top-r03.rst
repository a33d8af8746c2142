Top routed with the three-line M8 straps, L taps and buffered scan ports
=========================================================================

top-r03 takes the top from top-g11's global route (flow b839bf2, run in ``build/top_r03``)
through detailed routing, the final stage and the views, all by make on eight threads (flow
6189d66, which differs from b839bf2 only in make and sign-off settings). Sign-off and the own
checks then ran by make: ``make top-signoff`` (top-so09), ``make tile-signoff own-checks``
(tile-so11 and the own checks), and a re-run of ``make flat-timing`` after its fix (ed2ac77).

Detailed routing
----------------

::

    [INFO DRT-0195] Start 0th optimization iteration.    Completing 100% with 12166 violations.
    [INFO DRT-0195] Start 1st optimization iteration.    Completing 100% with 1810 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.    Completing 100% with 1222 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 21 violations.
        Completing 100% with 0 violations.
    Total wire length = 442523 um.
    Total number of vias = 615137.
    [INFO DRT-0267] cpu time = 26:45:51, elapsed time = 03:45:42, memory = 20329.98 (MB), peak = 23137.96 (MB)

Routing took 3 h 46 min against top-r02's 3 h 05 min, with other runs beside it on the machine.
Antenna check found no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r02 (top-f01, top-so06)
     - top-r03 (top-so09, own checks)
   * - Setup at SS, sign-off
     - -102.8 ps, 8 endpoints
     - -57.1 ps, 1 endpoint (``scan_in[7]`` to ``u_tile3/scan_in[1]``)
   * - Hold at FF, sign-off
     - -13.4 ps, 28 endpoints
     - -7.0 ps, 14 endpoints (``drn_data`` into ``g_requant[2]``)
   * - Slew pins over at SS
     - 263
     - 225
   * - Capacitance pins over
     - 0
     - 3 (101 fF against 92.16)
   * - Clock slew at TT
     - passed
     - 88.0 ps against 60 ps on 14 pins
   * - ``port_buffers``, ``lvs`` wells
     - 3 ports, 932 wells
     - pass, pass
   * - ``drc``
     - M6.W.2 426, V7.M7.EN.1 98
     - pass (top-so11); top-so09 failed only on the two pending rows, since removed
   * - IR drop, VDD / VSS
     - 6.15% / 9.71%
     - 5.18% / 8.59%
   * - Flat skew across both levels, SS / FF
     - 109.2 / 96.0 ps
     - 98.3 / 87.8 ps
   * - Flat setup / hold
     - -317.4 / -13.4 ps
     - -199.5 / -14.8 ps
   * - Stage margin (met 30 ps at global route, fail after extraction)
     - 8 of 45,844
     - 1 of 45,844
   * - Scan shift, top
     - 11 of 11 chains
     - 11 of 11 chains; the self-test fails the cut chain and the tied tile chain

What the changes of b839bf2 cleared: the L taps end the wells miss, the three-line M8 straps
end both DRC rules at the via stacks (on the 144 of 720 windows that the deck ran on), and the
port buffers stay on every scan port. top-so10 re-ran electrical, clocks and lvs with the
pending list brought up to date: electrical and clocks OPEN, lvs PASS. top-so11 re-ran routing
and drc the same way: routing OPEN, drc PASS (3 of 3 items).

Causes of what is left
----------------------

- Setup: the net from ``scan_in[7]`` into ``u_tile3/scan_in[1]`` ends at 0.757 ns of slew. The
  tile's timing view sets no transition limit on its pins and the top's SDC set none for the
  design, so no repair saw it (top-g12). The flat check shows the same paths into ``u_tile2`` and
  ``u_tile3`` at -119.4 and -199.5 ps, since it times them through the tile's own flops.
- Hold: the entry registers of ``g_requant[2]`` are clocked 83 ps after the ``drn_data``
  register at FF (351.9 against 268.8 ps), and the data path is 75 ps. The repair at global
  route had them above its 10 ps margin on estimated parasitics. Flat, the worst hold is -14.8
  ps from ``g_wgt[1].u_wgt_reader.wgt_live[0]`` into ``u_tile1``.
- Slew and capacitance: the ``test_mode`` net and the reset synchronizers behind it (constant in
  both modes, never repaired), the tie-high net, and the INVx3 drivers of
  ``g_wgt[3].u_wgt_reader``'s outputs into ``u_tile3``, over only after extraction.
- Clock slew at TT: the far flops of ``g_wgt[1].u_wgt_reader`` on one long leaf wire. At global
  route six of them (``wgt_col[3,9,10,11]``, ``wgt_row[10,11]``) were the top's latest registers
  at 608.3 ps at SS, 38 ps after all others (511.2 to 569.8 ps).
- IR: the grid is top-r02's apart from the M8 lines; its cause and the grid that meets 2% are in
  top-p14.
- RC table (``make rc-top``): C table over OpenRCX is 0.907 on M4, 0.942 on M5, 1.264 on M6 and
  0.814 on M7; M3 passes and M2 has fewer than 10 nets.

Skew
----

Flat, the top's registers span 489.4 to 587.7 ps at SS, and each tile's 25.4 ps sits inside that
span (532.0 to 575.5 ps), so the top's own tree sets the whole 98.3 ps. The trunk reached the
tile pins at 297.0 to 315.1 ps after extraction, against 309.4 to 352.5 ps at global route. The
figure meets the 100 ps with 1.7 ps to spare, and the late leaf of ``g_wgt[1].u_wgt_reader`` is
the first thing to fix.

Not run
-------

The ECO stage was not run on this database.

Rebuilt on a new machine
------------------------

The build folders were lost with the machine, so top-r03 was rebuilt (top-r03b) from a clean build folder with
main at ee1d2db, whose stage inputs are those of flow 6189d66: the tile by ``make tile-views``
(eight threads), the top by ``make top-global-route NUM_CORES=8`` and ``make top-views`` with the
openroad sessions on 14 threads. The rebuild is the same design: tile setup +38.4 ps and hold
+10.5 ps in its sign-off (tile-so12), and at the top setup +30.5 / hold +9.5 ps at global route,
442,523 um of wire and 615,137 vias after detailed routing with 0 violations, and -57.2 / -7.0 ps
in the final stage's report. Detailed routing took about 1 hour on 14 threads. ``make handoff`` ran
on the rebuilt views.

The first full sign-off of the rebuild (top-so12) failed ``levels`` alone: the top's run needs a
passing run of the tile under ``build/signoff`` on the same GDS, and the new machine had none. It
also left the tiles' power out of power and IR (44.4 mW, and drops of 2.78% on VDD and 3.26% on
VSS at the RAMs), which is why the figures of top-so12 are not used. The tile's run (tile-so12,
SIGNOFF PASS) came next and the top's full run again (top-so13).
