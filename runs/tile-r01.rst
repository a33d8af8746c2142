Tile routed and streamed
========================

This run took the clock tree of tile-c01 through global routing with timing repair
(tile-g01), detailed routing, fill, extraction, the GDS stream and the views for the top
(tile-r01). The stages are ``make tile-global-route``, ``tile-route``, ``tile-final`` and
``tile-views``. Detailed routing and the steps after it were started by hand with the
stage scripts and the make recipes (``flow/tile/detail_route.tcl``, ``make do-tile-final``
and the loop of ``tile-views``), after the first make run stopped on an option that the
router no longer takes (DRT-0510, ``-top_routing_layer``). The option is gone from
``detail_route.tcl``, which now takes its layers from ``set_routing_layers``. The route
stage's stamp was not written, so the next ``make tile-views`` routes again. A later
``make tile-views`` into a scratch ``TILE_DIR`` rebuilt the tile from the floorplan on
and gave the same ``final.def``, ``final.v``, SPEF, LEF and Liberty views, equal byte for
byte apart from the dates in the SPEF and Liberty headers. It took 2 h 15 min, 1 h 43
min of it in detailed routing.

Global route
------------

The tile routes signals on M2 to M5 and the clock on M4 and M5, with a uniform layer
adjustment of 0.25. Global routing ended with no overflow on any layer, before and after
each incremental reroute::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              200717         71707           35.73%             0 /  0 /  0
    M3              284748        131631           46.23%             0 /  0 /  0
    M4              220671         37037           16.78%             0 /  0 /  0
    M5              210647         20001            9.50%             0 /  0 /  0

The macro pin channels were read from the route guides (``5_1_grt.guide``), counting the
nets whose vertical guides cross each channel's mouth into the middle band. The six inner
channels carry 102 to 109 nets on M3 and 37 to 43 on M5, the two channels of the west
column 82 to 84 on M3 and 2 to 5 on M5. A 6 um mouth has 166 M3 and 125 M5 tracks before
the straps and the adjustment, so the channels of finding R9 hold their 145 nets. Counted
per 0.57 um cell of the guide grid, M3 is 46% to 68% used in the channels on average, and
its fullest cells reach 135% of the adjusted capacity, which the router resolved without
overflow.

.. list-table:: Global route stage (tile-g01), global-route parasitics, SS and FF together
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS (stage margin 30 ps)
     - +24.7 ps
     - +31.0 ps
   * - Hold WNS (margin 15 ps)
     - +10.2 ps
     - +15.0 ps, 72 more hold buffers
   * - Register arrivals at SS
     - not recorded
     - 312.2 to 333.0 ps, mean 321.6 ps
   * - Register arrivals at FF
     - not recorded
     - 180.4 to 195.0 ps, mean 187.0 ps

Detailed route
--------------

Detailed routing took 1 h 34 min on four threads, 24 min of it in the first pass. The
violations fell from 6,173 after the first pass (1,818 of them M2 end-of-line keep-outs)
through 651, 375, 11 and 2 to none in the seventh. ``check_antennas`` found nothing, and
the wire length is 151,823 um (M2 35,059, M3 77,275, M4 28,293, M5 11,195) with 234,982
vias.

A second global and detailed route of the same tree ran beside it on a scratch copy, with
adjustments of 0.5, 0.4, 0.2 and 0.2 on M2 to M5. It moved demand from M2 and M3 to M4 and
M5 (M2 43%, M3 53%, M4 23%, M5 18% of the smaller capacities). It left 5,098 and 522
violations after the first two passes, against 6,173 and 651, but those passes took
59 min against 55, so we stopped it and kept the uniform adjustment.

Final layout
------------

``flow/tile/final.tcl`` fills every gap with FILLER and FILLERxp5 cells (136,581),
connects the supplies, and writes ``final.odb``, ``final.def`` and ``final.v`` before
extraction by the kit's rules (``final.spef``). The GDS is streamed by the platform's
``def2stream.py`` with a ``klayout.lyt`` written next to the DEF, so that its LEF paths
resolve. The register file has no layout in the kit and streams as an empty cell
(``GDS_ALLOW_EMPTY``). The stream reported no orphan cell.

.. list-table:: Extracted timing (``flow/tile/final_report.tcl``, one corner a session)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - +39.7
     - +33.9
   * - func, FF
     - +181.5
     - +9.8
   * - shift, SS
     - +7,686.7
     - +40.1
   * - shift, FF
     - +7,829.3
     - +14.8

The worst setup path at SS is an input port with six hold buffers, put there for hold at
FF (``wgt_value[31]`` to ``wgt_value_q[31]``). The worst hold path at FF runs between two
activation entries. No slew, capacitance or fanout limit is broken in any run.

Every endpoint that met the 30 ps margin after global route still meets timing after
extraction (``flow/tile/stage_margin.py``)::

    stage_margin: fast endpoints 9838 worst at global route 177.6 ps, extracted 181.5 ps, change min -14.7 median 1.5 max 89.6 ps
    stage_margin: slow endpoints 9838 worst at global route 31.0 ps, extracted 39.7 ps, change min -13.7 median 2.7 max 53.5 ps
    stage_margin: 19676 endpoints met 30 ps at global route, 0 of them fail after extraction, 9210 not found after extraction

The endpoints not found are the scan inputs, which func mode does not time. The script
was seen to fail once, on a copy of the endpoint list with one slack set to -3 ps.

.. list-table:: Clock after extraction
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion delay, mean over 4,571 registers, with the SDC's BUFx2 at the port
     - 285.0 ps
     - 168.2 ps
   * - Register arrivals (midpoint of early and late)
     - 275.9 to 298.7 ps
     - 161.9 to 179.4 ps
   * - Register file clock pins
     - 288.2 to 293.5 ps
     - 164.9 to 169.5 ps
   * - Insertion delay with the port driven ideally, as in the views
     - 238.8 ps (TT 181.3 ps)
     - 149.6 ps

``report_clock_latency`` gives a wider spread (252.5 to 323.7 ps at SS), since it
applies the 5% early and late derates to every clock path and takes no reconvergence
credit.

.. list-table:: Cells
   :header-rows: 1

   * - Stage
     - Cells without taps and fill
     - Cell area (um2)
   * - Placement (tile-p06)
     - 17,977
     - 3,129.2
   * - Clock tree (tile-c01)
     - 23,257 (737 clock buffers, 4,543 hold buffers)
     - 3,665.6
   * - Global and detailed route (tile-g01, tile-r01)
     - 23,329 (4,615 hold buffers)
     - 3,670.8

Views
-----

``make tile-views`` writes each view in an OpenROAD session with only its corner loaded
(``flow/tile/views.tcl``): ``sce_tile.lef`` (92.556 x 110.160 um), ``sce_tile_slow.lib``,
``sce_tile_typical.lib``, ``sce_tile_fast.lib``, ``sce_tile.v`` and one SPEF per corner.
The SDC is read without its driving cells, and every input is driven ideally, so the
models count no outside driver into their arcs. The kit has one set of extraction rules,
so the three SPEF files are alike.

The picture ``tile-r01.png`` shows the cell outlines, the M5 straps and signal wires
(green) and the macros' M4 rails (red).

Not checked
-----------

- The views were not read back into a top, and their arcs were not compared with flat
  timing.
- The second route with the heavier adjustments is a trial and is not what make builds.
