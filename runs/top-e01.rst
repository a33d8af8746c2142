Top ECO on the routed database of top-r02
=========================================

top-e01 is the first run of the top's ECO stage (``flow/top/eco.tcl``, ``make top-views``,
eight threads, flow f6ac1cc). It starts from top-r02's detailed-routed database, whose
extracted timing, slews and port buffers failed sign-off (top-so01), and repairs it with the
routed nets' own parasitics before the final stage. The repair worked; the routing after it
did not, and the run was stopped during the detailed router's first pass. The stage is
therefore not in the chain (flow 722523c).

What the stage does
-------------------

- The routed nets are extracted with OpenRCX and the SPEF is read into both corners. Nets that
  the repair changes are estimated from placement (``est::set_parasitics_src placement``), so
  every other net keeps its extracted parasitics. The resizer's detailed-routing source, tried
  first, stopped on a net whose global route did not reach all its pins (RSZ-0074), and before
  that on an uninitialized global router (a crash in ``getPinGridPositions``).
- A leaf net whose registers arrive more than 90 ps after the top's earliest register at SS
  loses its driving buffer, and its registers join the buffer's input net.
- A scan output that a flop drives directly takes back its idle port buffer.
- Tie cells get one load each; the slew and capacitance repair runs with a 25% margin and
  ``test_mode`` free; setup and hold are repaired with 10 ps and 5 ps margins.
- The global router follows the changes incrementally, and the detailed router then finishes
  the database.

The stage's own lines::

    worst slack max -91.70            (SS, scan enable free)
    worst slack min -13.44            (FF)
    eco: clkbuf_leaf_split_272 removed, its registers at 598.1 ps (earliest 489.2 ps) join
         clknet_2_0_0_g_wgt\[1\].u_wgt_reader.u_window_clock_gate.gated_clk
    eco: scan_out[10] buffered by output6175
    eco: scan_out[8] buffered by output6183
    eco: scan_out[9] buffered by output6184
    [INFO RSZ-0042] Inserted 40 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 7 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0034] Found 300 slew violations.
    [INFO RSZ-0038] Inserted 184 buffers in 221 nets.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 31 hold buffers.
    worst slack max 23.67
    worst slack min 5.05
    max displacement           49.0 u

Slew margin
-----------

A first pass without a margin (a trial on a copy) left 40 pins over the limit, up to 407 ps
on the drain wires from ``u_tile3`` to the west block, because the resizer judged the buffered
nets by the placement estimate, which reads M4 and M7 low (runs/top-r02.rst, RC table). A
margin of 20% left 2 pins at 325 and 322 ps; the stage uses 25%.

Detailed routing after the repair
---------------------------------

The global router took the changes incrementally, but the detailed router, started in the
same session on the routed database, assigned tracks to every net again (253,272 vertical and
189,332 horizontal wires, the same counts as top-r02's own run) and routed them over the
existing wires::

    Completing 10% with 0 violations.       elapsed time = 00:20:00
    Completing 20% with 0 violations.       elapsed time = 00:22:51
    Completing 30% with 602618 violations.  elapsed time = 00:34:52

The run was stopped there. Two probes on copies of the routed database then tried to limit the
router to the changed nets:

- With the guides of every net cleared, the router stops: ``[ERROR DRT-0626] Guide loading
  failed``.
- With the guides of one net kept, whose wire was removed, and all others cleared, track
  assignment handles that net alone (5 vertical and 9 horizontal wires), but the first pass
  still visits the whole die at the pace of a full route (40% after 37 min 46 s, 20.9 GB) and
  reported 342 violations at 30%. The probe was stopped there.

Pin access costs 16 to 18 minutes on eight threads in each fresh session, since it covers all
65,000 instances.

Open
----

- The repair itself is sound: setup -91.7 to +23.7 ps at SS and hold -13.4 to +5.1 ps at FF on
  the resizer's view, with 184 buffers for slew, 31 for hold and 47 tie cells. Those figures
  rest on placement estimates for the changed nets and were never extracted.
- For the stage to run, the detailed router must see the guides of the changed nets only, or
  the repair must run in the detailed-routing session, as the router's own antenna loop does.
