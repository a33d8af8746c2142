Top clock trunk routed first, alone on M6
=========================================

top-g10 is a set of trials of the top's global-route stage on copies of top-r02's tree database
(``4_cts.odb``) and of the netlist in its global-route database, each in a fresh session on four
threads, to make the trunk to the four tiles route the same way every time. None of it is in
the flow yet.

Cause
-----

Over the tiles M6 is the only horizontal layer, and the signals to the east tiles nearly fill
it: the design uses 16% of M6, but every M6 row of routing cells between y 51.9 and 71.8 um has
only 0 to 3 of 9 tracks free somewhere along ``u_tile0`` to ``u_tile2``. The tiles' clock pins
(y 63.276 um) lie under the VDD M8 strap at 61.84 to 63.44 um, whose stacks leave M6 pads every
5.4 um. Routed among the signals, the trunk takes whatever lane is left. The global router is
deterministic for a given netlist (each baseline gave the same result in two sessions); the
spread between runs came from netlist changes between the stages.

Trials
------

Tile clock-pin arrivals at SS for ``u_tile0`` to ``u_tile3``, and wire of the trunk nets 2, 3
and 4; no overflow in any run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Input, runs
     - Arrivals (ps)
     - Trunk wire (um)
   * - flow's stage
     - tree database, 2 (same)
     - 313.1 / 312.4 / 307.6 / 300.2
     - 129.5 / 114.5 / 111.0
   * - flow's stage
     - global-route netlist, 2 (same)
     - 312.3 / 308.2 / 372.8 / 364.9
     - 118.0 / 237.7 / 110.9
   * - clock layers M6-M7, other clock nets typed as signal
     - global-route netlist, 1
     - 316.0 / 339.4 / 383.6 / 411.9
     - 171.7 / 229.7 / 214.7
   * - trunk buffers moved between two M8 straps
     - tree database, 1
     - 317.7 / 316.2 / 369.0 / 365.7
     - 122.1 / 226.9 / 121.8
   * - trunk routed last on M6-M7
     - global-route netlist, 1
     - 311.9 / 360.9 / 403.0 / 398.5
     - 231.0 / 218.3 / 124.6
   * - trunk routed first and alone on M6-M7
     - both inputs, 2 each (all four the same)
     - 308.8 / 300.5 / 291.9 / 283.1
     - 109.5 / 108.8 / 108.7

The router takes its clock nets from timing analysis, not from the net type, so retyping sent
all 3,424 non-leaf clock nets to M6-M7 and worst setup fell to -237.4 ps. Routed last, the
trunk found M6 too fragmented for a straight run.

The working variant cuts every other net down to one pin (which the router skips), routes the
seven trunk nets with ``set_routing_layers -clock M6-M7``, starts an incremental route,
restores the clock layer range and the pins, and lets the incremental route take all other nets
around the trunk. Each trunk net then got 107 to 108 um of M6 for its 107 um hop.

A full stage run of that variant on the tree database (14 min 22 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - flow's stage (top-g07)
     - trunk first
   * - Setup / hold after repair
     - +30.78 / +9.63 ps
     - +30.10 / +9.47 ps
   * - Repair and hold buffers
     - 28 / 264
     - 22 / 252
   * - Tile pins at SS
     - 313.1 / 312.2 / 306.7 / 300.0 ps
     - 308.8 / 300.5 / 291.9 / 283.1 ps
   * - Tile pins at FF
     - 184.1 / 192.8 / 197.5 / 201.9 ps
     - 179.8 / 182.1 / 184.1 / 186.4 ps
   * - Both levels (flow's report)
     - 120.4 ps SS, 70.0 ps FF
     - 144.8 ps SS, 82.0 ps FF

The tile delay chains were balanced against the placement estimate of a trunk on M5; on M6 the
trunk is about 8.6 ps faster per tile at SS and 2.3 ps slower at FF. So the route is now
repeatable but the chains need balancing against it, in the tree stage, before this goes into
the flow.

Tool faults met on the way: ``set_global_routing_random`` with perturbation aborts in
``GlobalRouter::perturbCapacities``; ``grt::add_net_to_route`` routes only the listed nets but a
later incremental route crashes in ``addDirtyNet``. Detailed routing of the new route was not
run.
