Top routed with M8 pairs every 7.04 um, the 320 ps limit and grouped far flops
==============================================================================

top-r04 is top-g16 (runs/top-g15.rst) carried through detailed routing, the final stage and the
views by ``make top-views TOP_DIR=build/top_x02`` (flow 25e54ce, merged into main; openroad on
eight threads beside other runs), from the same synthesis as top-r03 (48,720 cells) and the tile of
tile-so12. Against top-r03 the flow adds the next-run changes: M8 in VSS-VDD pairs every 7.04 um
and 2.0 um M9 every 10 um, fed every 50 um on each strap; a 320 ps transition limit for the whole
design in the top's SDC; one tie cell per load; the ``test_mode`` net repaired; a 25% slew and
capacitance margin at global route; and one clock buffer for each group of far flops.

.. image:: top-r04.png
   :width: 600

Detailed routing
----------------

The router reached 0 violations after 16,885 at its first pass, in 1 h 32 min on eight threads:
425,705 um of wire and 593,268 vias (top-r03: 442,523 um and 615,137 vias). The antenna check found
no violation.

Final stage (flow's report on the routed parasitics)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - top-r03
   * - func SS
     - -39.3 ps (``scan_in[6]`` into ``u_tile3``)
     - +14.1 ps
     - -57.2 / +15.1 ps
   * - func FF
     - +189.9 ps
     - -0.4 ps (one endpoint)
     - +165.3 / -7.0 ps
   * - shift SS
     - +809.3 ps
     - +29.3 ps
     - +783.6 / +33.3 ps
   * - shift FF
     - +904.5 ps
     - +9.9 ps
     - +893.3 / +12.9 ps

The one setup miss is the scan input path from ``scan_in[6]`` at the west edge to ``u_tile3``'s
``scan_in[0]`` at the east end, through five repeaters in 483 ps. Its budget starts from the port's
external delay after the clock's propagated latency (817.9 ps) and ends at ``u_tile3``'s clock pin
(286.2 ps) less the uncertainty, which leaves 438 ps for about 500 um.

Own checks
----------

``make flat-timing scan-shift-top rc-top stage-margin-top TOP_DIR=build/top_x02
OWN_DIR=build/own_x02``:

- Flat, on both netlists and SPEFs: the registers of both levels span 506.7 to 580.9 ps at SS, a
  skew of 74.2 ps (top-r03: 98.3 ps), and 87.5 ps at FF; the tiles' registers lie at 534.5 to
  572.3 ps at SS. Setup -41.6 ps at SS (the same scan input path, flat), hold -0.4 ps at FF.
- Scan shift on the final netlist: all 11 chains pass, and the self-test fails the chain with an
  open scan input (chain 8) and the tile chain with a tied one (chain 2) and passes the others.
- Stage margin: 1 of 45,844 endpoints that met 30 ps at global route fails after extraction,
  ``u_tile3/scan_in[0]`` (+40.5 ps, then -39.3 ps).
- RC table (``rc_correlation.py`` on the final database and SPEF): M3 and M5 within 5%; C table
  over OpenRCX 0.917 on M2, 0.941 on M4, 1.365 on M6 and 0.830 on M7; R within 2.5% everywhere.

Setup miss, global route against extraction
-------------------------------------------

A timing session on top-r04's global-route database (``5_1_grt.odb``, the flow's libraries and
SDC, ``estimate_parasitics -global_routing``) times the path with +46.7 ps; the flow's final report
on the extracted parasitics gives -39.3 ps. By stage:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Global route
     - Extracted
   * - Launch clock (the port's budget)
     - 579.0 ps
     - 567.9 ps
   * - Data, port to ``u_tile3/scan_in[0]``
     - 432.5 ps
     - 491.1 ps
   * - of which the two long nets driven by BUFx3 (``wire10093`` to ``place5901`` to ``place5900``)
     - 94.0 + 130.2 ps
     - 129.0 + 161.8 ps
   * - Capture clock at ``u_tile3``
     - 324.8 ps
     - 286.2 ps

So the data is 59 ps slower and the capture clock 39 ps earlier than estimated. ``make rc-top`` on
top-r04 gives C table over OpenRCX of 0.917
on M2, 0.941 on M4, 1.365 on M6 and 0.830 on M7, with M3 and M5 within 5% and R within 2.5% on
every layer. With that fit read over the table in the same session, the estimate moves only
12.6 ps (+34.1 ps, the clock at ``u_tile3`` 345.8 against 370.4 ps), so the RC table explains a
small part of the gap; the rest lies in how the detailed router took these long nets and the
trunk, which is not yet looked at.

Sign-off
--------

top-so14 (``signoff run`` with ``-D top_dir=build/top_x02``, 8 cores, ``--record``, sign-off 1.6d,
with the pending list of top-r03) passed 24 checks, among them ``drc`` (on the 144 of the die's 720
windows that the deck drew), ``lvs``, ``levels``, equivalence, gate-level simulation and power
(311.2 mW), and ended FAIL only through rows of that list under which nothing failed any more:

- ``ir`` passes: 1.645% on VDD and 1.735% on VSS, both at ``u_tile3``'s middle feed row, against 2%
  (top-r03: 5.18% and 8.59%), with 177 and 180 feed points.
- ``clocks`` passes: clock slew at TT is 56.0 ps against 60 ps (top-r03: 88.0 ps on 14 far flops of
  ``g_wgt[1].u_wgt_reader``), and port skew is within its limits.
- Capacitance passes at every corner (worst 13.8 fF against 23.04 fF), and so does
  ``port_buffers``.
- ``routing`` passes; the M4 corner-spacing marker of top-r03 is gone.

What is left, now each a row of ``signoff/pending``:

- Setup -41.45 ps at SS on one endpoint, the scan input path above. At global route it had
  +40.5 ps; after extraction ``u_tile3``'s clock pin comes 40.8 ps earlier (306.8 against
  347.6 ps in the flow's report) and the data about 39 ps later. The trunk and the long nets run
  on M6 and M7, whose values in the RC table are still the platform's (C 1.264 and 0.814 of
  OpenRCX on top-r03).
- Hold -0.4 ps at FF on one endpoint, ``drn_data[117]`` to a ``g_requant[3]`` entry register, in
  both modes.
- Slew over 0.32 ns on 82 pins at SS (worst 0.394 ns), 60 at TT and 64 at FF, on long nets that
  the repair at global route, with its 25% margin, judged below the limit on estimated
  parasitics: drain outputs such as ``drn_data[98]`` and the scan enable of
  ``g_wgt[1].u_wgt_reader``'s registers.

The pending list was brought up to date from these results, and the full run was repeated by
``make top-signoff TOP_DIR=build/top_x02`` (top-so15, 13 cores, ``--record``), which found every
stage up to date in main after the merge. It ends SIGNOFF OPEN: 27 checks pass, and slack and
electrical are open on the rows above, with the same figures as top-so14 (setup -0.04145 ns, hold
-0.000395 ns, 82 slew pins at SS, IR 1.645% and 1.735%, 311.2 mW, DRC clean on the 144 windows
drawn).
