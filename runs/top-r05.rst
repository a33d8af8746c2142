top-r05: the top on the fitted RC table with repeaters and derived margins
==========================================================================

top-r05 is the top built by ``make top-views`` from an empty ``build/top`` on tile-r06's views,
with main's flow at 691d1dc: the RC table of rc-c02, repeaters every 145 um with BUFx6f, clock-gate
copies for far register groups, and setup margins of 0, 70 and 85 ps at placement, clock tree and
global route (runs/top-g17.rst, the plan, sections Long nets and repeaters and Stage margins). It
ran on eight to ten threads, 78 minutes from synthesis to views, 52 of them in detailed routing
(0 violations).

.. list-table:: Before and after, by violation class
   :header-rows: 1

   * - Class
     - top-r04 (top-so15)
     - top-r05 (final stage)
   * - setup at SS, func
     - -41.5 ps, 1 endpoint (``scan_in[6]`` into ``u_tile3``)
     - +33.1 ps
   * - hold at FF, func
     - -0.4 ps, 1 endpoint
     - -10.5 ps, 99 endpoints (TNS -290.9 ps): 91 drain registers into the requantizers' entry
       registers, 8 in the weight readers
   * - hold at FF, shift
     - -0.4 ps
     - +9.0 ps
   * - slew over 0.32 ns at SS
     - 82 pins, worst 0.394 ns
     - none in the final stage's report
   * - core clock, both levels at SS (stage report)
     - 102.1 ps
     - 77.1 ps (87.3 ps at FF)
   * - stage margin (endpoints that met the global-route margin and fail extracted)
     - 1 of 45,844 (30 ps)
     - 0 of 45,847 (85 ps)
   * - wire, vias
     - 425,705 um, 593,268
     - 452,201 um, 627,065
   * - hold buffers at the tree, at global route
     - 3,347, 196
     - 4,290, 313

The stage's own lines::

    4_cts:  worst slack max -148.58 (before repair)   66.53 (after)   worst slack min 8.03
            [INFO RSZ-0032] Inserted 4290 hold buffers.
    5_1_grt: worst slack max -1.10 (before repair)    83.15 (after)   worst slack min 4.01
            [INFO RSZ-0038] Inserted 659 buffers in 566 nets.
            [INFO RSZ-0032] Inserted 313 hold buffers.
    5_route: [INFO DRT-0199]   Number of violations = 0.
    stage_margin: 45847 endpoints met 85 ps at global route, 0 of them fail after extraction

The scan path that failed in top-r04 now has room to spare at every stage, though it still loses
67 ps from global route to extraction:

.. list-table:: ``u_tile3/scan_in[0]``, setup slack at SS (ps)
   :header-rows: 1

   * - Run
     - Placement
     - Tree
     - Global route
     - Extracted
   * - top-r04
     - 193.5
     - 93.1
     - 42.0
     - -39.3
   * - top-r05
     - 271.4
     - 179.9
     - 172.7
     - 105.8

Tile clock pins at SS (ps), from the stage reports:

.. list-table::
   :header-rows: 1

   * - Pin
     - Tree
     - Global route
     - Extracted
   * - ``u_tile0/core_clk``
     - 334.7
     - 330.6
     - 328.1
   * - ``u_tile1/core_clk``
     - 323.8
     - 324.3
     - 317.9
   * - ``u_tile2/core_clk``
     - 321.3
     - 371.0
     - 333.6
   * - ``u_tile3/core_clk``
     - 320.8
     - 381.1
     - 342.2

The trunk hops to ``u_tile2`` and ``u_tile3`` took 91 and 32 um of M7 at global route on top of
their 107 um of M6, and the estimate put those tiles 50 to 60 ps later than the tree stage did.
Extracted, they are 13 and 21 ps later. A trunk routed first, alone on M6 and M7, with the tiles'
delay chains balanced on an M6 estimate, is judged in top-g19 (runs/top-g19.rst).

The hold misses are the class that the hold-buffer record sorts as requantizers (runs/hold-buffers.rst):
the entry registers sit behind the requantizers' clock gates, whose trees arrive later than the
drain registers' leaf. The global-route repair ended at +4.0 ps, under its 10 ps margin, and
extraction took another 14.5 ps. top-r04 had ended global route at +10.1 ps and lost 10.5 ps.

Not changed by this run and still open: the ECO stage (runs/top-e03.rst), which could have placed
the hold buffers on the routed database.

A global-route stage rerun on top-r05's tree database with a 25 ps hold margin, the loss from the
repair's end to extraction rounded up (+10.0 ps at the repair, -10.5 ps extracted), found 12,048
endpoints under that margin against 200 under 10 ps, and its hold repair had not ended after
30 minutes, so it was stopped. A larger margin for every endpoint is not the fix for a miss that
sits on the requantizers' gated branches.
