top-e04: the ECO stage routing every net again inside the kept guides
=====================================================================

top-r05 missed hold at FF by 10.5 ps on 99 endpoints (top-so16), after the global-route repair had
reached +10.0 ps and legalization +4.0 ps. The ECO stage was out of the chain, because the detailed
router on a routed database routed every net again (top-e01 to top-e03).

What the router does
--------------------

- In a session of its own on a routed database, with every guide present, the router assigns
  tracks to every net and routes the die again, over the old wires when they are kept (top-e01)
  or from nothing when the changed nets' wires are removed (top-e02).
- With only the changed nets' guides, it routes those against the unchanged wires and ends with
  hundreds of thousands of violations (top-e03).
- A second ``detailed_route`` inside the routing session itself, after a hold repair, also assigned
  tracks to every net and ran a full first pass. This was tried on the flow's ``gcd`` example
  (about 400 cells), outside the repository, because on the top it costs an hour.
- ``global_route -start_incremental`` on the routed database reads the stored guides and returns
  at once, and after the repair ``-end_incremental`` gave new guides only to the nets that the
  repair and the legalization touched (on ``gcd``, 280 of 482 nets kept theirs exactly).

So the stage (``flow/top/eco.tcl``) now repairs on the routed database's own extraction, legalizes
only the new and resized cells (every other placed cell is locked for the legalizer), lets global
route give new guides to the changed nets, then removes every signal wire and routes the die again
inside the guides. The clock tree and the trunk keep the routes of global route.

The run
-------

top-e04 ran the new stage by ``make do-top-eco`` on a copy of top-r05's ``5_route.odb``
(``build/top_e04``) with tile-r06's views, on eight threads beside other runs, and then the final
stage by ``make do-top-final``. Its lines::

    worst slack max 30.21
    worst slack min -10.52
    [INFO RSZ-0034] Found 84 slew violations.
    [INFO RSZ-0038] Inserted 50 buffers in 81 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 491 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 210 hold buffers.
    worst slack min 10.01
    eco: 594 nets changed by the repair, 59425 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:47:24, elapsed time = 01:09:28, memory = 23719.60 (MB), peak = 26816.18 (MB)
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: top-r05 before and after the stage
   :header-rows: 1

   * - Figure
     - top-r05 (``5_route``)
     - top-e04 (``5_eco``)
   * - setup at SS, final stage
     - +33.1 ps
     - +36.1 ps
   * - hold at FF, final stage (func / shift)
     - -10.5 / -10.5 ps
     - +3.5 / +10.6 ps
   * - sign-off timing (``--only timing``)
     - setup +23.9 ps, hold -10.5 ps (top-so16)
     - setup +28.1 ps, hold +3.5 ps
   * - detailed-route violations
     - 0
     - 0
   * - flat check at SS / FF (``scripts/flat_timing.tcl``)
     - setup -40.4 ps, skew 89.8 / 111.3 ps, hold -10.5 ps
     - setup -38.6 ps, skew 91.0 / 111.0 ps, hold +3.5 ps

The repair's hold margin of 10 ps came out at +3.5 ps after the new route and extraction, so the
route moved hold by 6.5 ps. The sign-off run on top-e04 failed ``slack`` only because the pending
rows for hold at FF no longer had anything under them. The clock slew at TT (63.5 ps on 13 pins) is
the tree's and stays; the ECO does not touch clock nets. The flat setup and skew misses are
top-r05's trunk, which top-r06 routes first.

The stage took 1 h 10 min of routing on eight threads, about what the first detailed route takes.
It is the last stage before the final one, so a change there costs one more route of the die and
nothing earlier.
