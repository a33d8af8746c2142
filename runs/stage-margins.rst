Stage margins: derivation and outcome
=====================================

The plan (section Stage margins) sets each stage's setup margin to the largest slack that its
near-critical endpoints lose by the next stage's estimate. This record gives the figures of that
rule on each level's latest routed runs, the endpoints within each margin, and their outcome after
extraction.

Every endpoint is timed at SS in ``func`` on each stage's database as that stage saw it, by
``scripts/stage_slacks.tcl``: placement with ideal clocks and the placement estimate, the clock
tree with propagated clocks and the placement estimate (the top's clock on M5), global route on
the routes stored in the database, and extraction on the final SPEF. ``scripts/stage_margins.py``
matches the endpoints of consecutive stages. Near-critical endpoints are those with less than
100 ps at the earlier stage.

The extraction dumps equal the sign-off endpoint lists of top-r04 and tile-r04 on every endpoint.
The top's global-route dump is within 2.1 ps of the stage's own list (98.5% within 0.1 ps). The
tile's differs more (-15 to +25 ps), because the tile's FF slew repair writes ``5_1_grt.odb`` again
after the list, so the dumps are used for every transition. ``read_guides`` must not be used before
the global-route estimate: it replaces the stored routes with guides and the estimate reads far
too well (GRT-0008, 81.3 against 33.8 ps on tile-r04).

Slack change per transition
---------------------------

Later slack minus earlier, in ps, over all endpoints and over the near-critical ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Transition
     - Endpoints
     - Median, all
     - Worst, all
     - Near-critical
     - Worst, near-critical
   * - top-r04
     - placement to tree
     - 22,922
     - -25.8
     - -344.5
     - 0
     - none
   * - top-r04
     - tree to global route
     - 22,922
     - -4.2
     - -236.7
     - 61
     - -67.1
   * - top-r04
     - global route to extraction
     - 22,922
     - +1.6
     - -163.2
     - 194
     - -81.3
   * - tile-r04
     - placement to tree
     - 9,838
     - -37.3
     - -275.2
     - 0
     - none
   * - tile-r04
     - tree to global route
     - 9,838
     - -3.9
     - -49.4
     - 95
     - -12.3
   * - tile-r04
     - global route to extraction
     - 9,838
     - +2.1
     - -19.1
     - 104
     - -0.1
   * - tile-r06
     - placement to tree
     - 9,838
     - -37.5
     - -278.2
     - 0
     - none
   * - tile-r06
     - tree to global route
     - 9,838
     - -4.2
     - -53.5
     - 108
     - -15.6
   * - tile-r06
     - global route to extraction
     - 9,838
     - +2.5
     - -27.6
     - 115
     - +5.4 (every one gains)
   * - top-r05
     - placement to tree
     - 22,924
     - -14.6
     - -369.0
     - 1
     - -2.8
   * - top-r05
     - tree to global route
     - 22,924
     - -3.3
     - -214.9
     - 31
     - -6.7
   * - top-r05
     - global route to extraction
     - 22,924
     - +1.2
     - -148.6
     - 45
     - -46.2

The margins that the rule gives on top-r04 and tile-r04 (rounded up to 5 ps) are 70 ps at the
tree and 85 ps at global route for the top, and 15 and 5 ps for the tile. At placement neither
level has an endpoint within 100 ps (worst 104.4 ps on the top, 174.6 ps on the tile). The loss
there is the change from ideal to propagated clocks, which the tree stage repairs, so both levels
keep their placement figures (0 and 50 ps). The top's global-route figure is set by ``u_tile3/scan_in[0]``
(40.5 ps in the global-route stage's list, -39.3 ps extracted). Without it the figure would be
70 ps (next largest loss 65.1 ps). The tree figure rests on 61 near-critical endpoints, of which
the worst loses 67.1 ps by global route.

top-r05, built with those margins on the fitted table, gives 5, 10 and 50 ps by the same rule,
set at global route by ``g_requant[2].u_requant.biased[32]`` (93.4 ps at global route, 47.2 ps
extracted), and tile-r06 gives 0, 20 and 0 ps. The loss from global route to extraction fell from
81.3 to 46.2 ps at the top. The scan path into ``u_tile3`` now has 271.4, 179.9, 172.7 and 105.8 ps
at placement, tree, global route and extraction, against 193.5, 93.1, 42.0 and -39.3 ps on top-r04,
so it no longer sets a margin but still loses 66.9 ps from global route to extraction.

Measured from a stage all the way to extraction instead, the same endpoint gives 135 ps at the
tree, and the tile 15 ps. The next stage repairs on its own estimate, so the per-transition loss is
what a stage's margin has to cover.

Outcome after extraction
------------------------

Met means slack at or over the margin at that stage, and fail means negative slack after
extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Margin (ps)
     - Endpoints met
     - Of those, fail
     - Below the margin
     - Of those, fail
   * - top-r04
     - global route
     - 30 (flow then)
     - 22,922
     - 1 (``u_tile3/scan_in[0]``)
     - 0
     - 0
   * - top-r04
     - global route
     - 85 (derived)
     - 22,768
     - 0
     - 154
     - 1
   * - tile-r04
     - global route
     - 30
     - 9,838
     - 0
     - 0
     - 0
   * - tile-r06
     - global route
     - 30
     - 9,838
     - 0
     - 0
     - 0
   * - top-r05
     - global route
     - 85
     - 22,923
     - 0
     - 1
     - 0

Limits: only SS in ``func`` was measured; each level's figures rest on one run, and the top's on
one endpoint; top-r04 and tile-r04 were built with the RC table before rc-c02, and their losses
include what later stages repaired with the margins of that time.
