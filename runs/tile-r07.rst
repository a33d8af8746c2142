tile-r07: the tile on its own RC table
======================================

tile-r07 is tile-r06's netlist built again from the floorplan by ``make tile-views`` on the tile's
own RC table (rc-c03, fitted on tile-r06), with the flow otherwise unchanged. The stages ran on
seven threads (``OPENROAD`` overridden on make's command line) beside the top's runs.

RC table on tile-r07 (``make rc-tile``)::

    layer  nets left out  length_um R table/RCX C table/RCX R median C median  result
    M2       12        0      156.5       0.998       1.036    0.997    1.070  PASS
    M3      338        0     8879.0       1.000       1.011    1.001    1.002  PASS
    M4       53        0     1287.3       1.000       0.988    1.000    1.004  PASS
    M5       74        0     3077.1       1.000       1.047    1.000    1.046  PASS
    rc_correlation: 4 of 4 layers within 5%

M5 is the closest to the bar. The fit was exact on tile-r06, so 4.7% is how far a new route of the
same netlist moves on that layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r06 (shared table)
     - tile-r07 (tile's table)
   * - C table over OpenRCX, M2 / M3 / M4 / M5
     - 0.990 / 0.972 / 1.056 / 0.950
     - 1.036 / 1.011 / 0.988 / 1.047
   * - setup / hold after global route
     - +40.2 / +13.4 ps
     - +54.4 / +15.0 ps
   * - setup at SS / hold at FF, final stage
     - +46.5 / +10.9 ps
     - +64.7 / +6.2 ps
   * - registers at SS, extracted (min to max)
     - 278.1 to 301.4 ps
     - 278.4 to 307.6 ps
   * - stage margin, endpoints that met 30 ps and fail
     - 0 of 19,676
     - 0 of 19,676
   * - SLVT share, final database
     - 13.1% of 23,476
     - 13.2% of 23,335
   * - detailed-route violations
     - 0
     - 0

Sign-off
--------

``make tile-signoff`` first ran without ``--record`` (tile-so15) and failed only on ``record``,
because setup moved by more than the 20 ps that the check allows against tile-so14's figure::

    FAIL  record       14 of 15 items passed
            fail setup_slack_ns: 0.068595, recorded as 0.048325 (within 0.02)

It was run again with ``SIGNOFF_ARGS=--record`` (tile-so16)::

    SIGNOFF PASS sce_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +68.6 ps at SS, hold +6.2 ps at FF, 52.0% utilization, 66.7 mW and 0.744% of IR drop.
Hold is 4.7 ps below tile-r06's. It is the tile's margin for the flat check across both levels,
which reads hold inside a tile with the top's clock arrivals.
