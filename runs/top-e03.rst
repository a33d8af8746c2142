top-e02 and top-e03: the top's ECO stage on top-r04's routed database
=====================================================================

Both runs took top-r04's detailed-routed database (``5_route.odb`` of build/top_x02) through
``flow/top/eco.tcl`` by ``make do-top-eco`` on four threads. The stage was cut down to the repair
on extracted parasitics (the late-register and port-buffer steps of top-e01 were for top-r02 and
are done at placement now). It records every net's pins and every cell's master and place
before the repair, and afterwards removes the wires of each net whose pins changed or whose
cells moved or were resized.

The repair itself works. Its own lines::

    worst slack max -39.32            (SS, extracted in the session, sign-off gave -41.45)
    worst slack min -0.39             (FF)
    [INFO RSZ-0034] Found 177 slew violations.
    [INFO RSZ-0038] Inserted 140 buffers in 177 nets.
       0* | ... |    4.150 | ... | u_tile3/act_value[0]
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.
    worst slack max 19.26
    worst slack min 5.09
    eco: 3161 nets changed, 3002 of them lost their wires

The slew repair's buffers on the scan path alone took the setup miss to +4.2 ps, before any
setup repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing after the repair
     - Guides the router read
     - Outcome
   * - top-e01 (earlier)
     - incremental global route, detailed route
     - 552,027 (every net)
     - every net routed again over its own wires, 602,618 violations at 30% of the first pass
   * - top-e02
     - as top-e01, with the changed nets' wires removed
     - 565,271 (every net)
     - track assignment of 254,054 vertical wires, as in a full route; stopped
   * - top-e03
     - as top-e02, with the guides of the 54,302 unchanged nets cleared
     - 62,420
     - 0 violations up to 20% of the first pass, then 579,319 at 30% and 944,431 at 50%;
       stopped at 25 minutes with 25 GB in use

The detailed router in a session of its own does not take a routed net's wires as finished.
With every guide present it routes every net again; with the guides of the unchanged nets
removed, it routes the changed nets against the unchanged ones' wires and leaves hundreds of
thousands of violations. Neither is an incremental route, so the stage stays out of the chain
and the guide clearing was taken out again. The pin access of either run took 12 minutes on
four threads, for all 25,982 instance groups.

Not tried: running the repair inside the detailed-routing session, before its last iterations,
and a metal-only repair by spare cells. The stage's DRC report and the final stage were never
reached, so no sign-off figure comes from these runs.
