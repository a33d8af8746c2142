Tile with a fast-corner slew repair at global route
===================================================

tile-r04 rebuilt the tile from a clean build folder (``make tile-views``, eight threads, RTL
312cb5c) with one change to the flow: after the global-route stage, a second session loads the
FF library alone, routes globally again and runs ``repair_design`` with a 20% slew and
capacitance margin (``flow/tile/slew_fast.tcl``), before detailed routing. tile-e01 had shown
that the repair sessions, which load SS and FF together, never report a slew against the fast
library's 0.32 ns, while sign-off, which times each corner alone, failed ten loads of one net
at 0.3309 ns.

The margin comes from that net. On global-route parasitics at FF alone its far loads read
275 to 277 ps (``_24827_/A2`` 274.95 ps, ``_24867_/A2`` 276.61 ps), against 330.93 ps after
extraction, a ratio of 1.2. A first run of the stage with a 10% margin (limit 288 ps)
changed nothing and was stopped during detailed routing. With 20% (limit 256 ps)::

    slew_fast: before repair
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

.. list-table::
   :header-rows: 1

   * - Figure (flow's reports on the final database)
     - tile-r03
     - tile-r04
   * - Global route setup / hold after repair
     - +36.1 / +14.7 ps
     - +36.1 / +14.7 ps
   * - Detailed route violations at the end
     - 0
     - 0
   * - Setup SS / hold FF, extracted, functional mode
     - +34.7 / +10.9 ps
     - +33.6 / +10.5 ps
   * - Slew, capacitance and fanout violations at FF (one corner per session)
     - 10 (sign-off)
     - none in the flow's report
   * - Registers' clock arrival at SS
     - 276.3 to 299.1 ps
     - 276.4 to 301.8 ps (25.4)
   * - Stage margin (30 ps at global route)
     - 0 of 19,676 fail
     - 0 of 19,676 fail

The stage-margin script also reports 9,210 endpoints that are timed at global route but not in
the functional mode after extraction: the global-route stage leaves ``scan_en`` and
``test_mode`` free so that shift paths are repaired, and those are the scan inputs.

Sign-off
--------

The first sign-off run on tile-r04 (tile-so08, stopped once the verdict was clear) failed
only ``electrical`` on the pending row that listed the fast-corner slew: nothing failed under
it any more. With the row removed, the full run (``signoff run signoff/sce_tile.toml -j 5
--record``, tile-so09) gave::

    PASS  electrical   14 of 14 items passed
            slew/func/FF pass 0 pins over; worst _21295_/A1 0.272 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
            setup/func/SS pass 0.038404 ns, hold/func/FF pass 0.010459 ns
    PASS  ir           2 of 2 items passed
            drop/VDD pass 0.74429 % (at most 1), drop/VSS pass 0.718 % (at most 1)
    SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's own checks on the same database (``make scan-shift-tile flat-timing-tile
rc-tile``): both chains shift (2,286 and 2,285 flops) and the self-test fails the cut chain;
flat timing reads +38.6 ps setup at SS and +10.5 ps hold at FF, registers spread 25.4 ps at
SS; M2 to M5 lie within 5% of OpenRCX (R 0.991 to 1.010, C 0.973 to 1.020).
