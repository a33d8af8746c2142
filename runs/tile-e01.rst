Tile fast-corner slew: the cause, and a split ECO that the router could not take
==============================================================================

Sign-off of the tile (tile-so07) fails ``electrical`` on ten loads of ``net966``, a BUFx10
of fanout 55, at 0.3309 ns of slew at FF against the fast library's 0.32 ns. The flow's own
reports showed no violation. This run found why, and tried an ECO stage on the routed
database (tile-r03's ``5_route.odb``, eight threads, RTL bff9313). The ECO is not in the
flow.

Cause
-----

The same routed database and the same extracted parasitics (sign-off's ``FF.spef``) were
read twice in OpenROAD 26Q2, with ``report_check_types -max_slew -violators``:

.. list-table::
   :header-rows: 1

   * - Session
     - Slew violations reported
   * - SS and FF loaded together (``flow/tile/load_corners.tcl``, as every repair stage)
     - none
   * - FF alone (``flow/tile/load.tcl`` with ``LOAD_CORNER=FF``)
     - 10, worst ``_24827_/A2`` 330.93 ps against 320 ps, the same pins and figures as sign-off

So the repair stages, which load both corners, never see a fast-corner slew limit; sign-off
times each corner in a session of its own. The driver's own output slew is 20.6 to 23.8 ps:
the far loads sit at the end of about 33 um of routed wire (loads from y = 62.5 to 95.2 um,
driver at y = 62.9 um), so the wire, not the driver, makes the slew, and a larger driver
would not help. ``repair_design`` in the FF-only session found the one net and changed
nothing.

ECO tried
---------

The stage loaded FF alone, extracted the routed database, set a 10% margin
(``set_max_transition`` 288 ps) and gave each net with a pin over it a BUFx6f for its
farther half of loads at their centre. Constant nets were skipped after the first try split
the register files' tied write masks (512 loads at 2.8 ns, which sign-off does not judge as
a transition). On the second try it touched one net::

    eco: before, 10 slew and 0 capacitance violations at FF
    eco: 1 nets with a pin over 288 ps at FF
    eco: net966, 28 of 55 loads behind eco_split_1 at (9.03, 87.95)
    eco: 1 cells new or resized, 2 nets routed again

Global routing was opened with ``-start_incremental`` in the new session, so it routed the
whole design again, and the detailed router then took guides for every net: track
assignment laid 97,424 vertical wires, and halfway through its first iteration it counted
287,300 violations (the tile's own detailed route had 1,391 at that point). The run was
stopped there. The earlier fanout ECO (tile-so06), which used the same incremental calls,
had probably re-routed the whole tile as well, which would explain why its slews came out
worse at SS.

Next
----

Repair slews against the fast library in a session with FF alone before detailed routing,
at the tile's global route stage, and route once. That reruns the tile from global route
and the top from synthesis (its stages read the tile's views), so it was not started in
this run; the miss stays in ``signoff/pending`` with its cause.
