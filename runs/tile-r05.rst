tile-r05: the tile on one RC table for both levels
==================================================

tile-r05 is the tile rebuilt from its floorplan by ``make tile-views NUM_CORES=8`` on the RC table
of rc-c02, with the flow otherwise as tile-r04. Synthesis was up to date, since it does not read
the table. The run took 43 minutes, and ``make tile-signoff`` on it (tile-so13) ends SIGNOFF PASS
with 28 checks passing, the die-area goal of 11,022.4 um2 among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r04 (tile-so12)
     - tile-r05 (tile-so13)
   * - setup at SS, sign-off
     - +38.4 ps
     - +44.7 ps
   * - hold at FF, sign-off
     - +10.5 ps
     - +9.2 ps
   * - cell area
     - 3,671.2 um2
     - 3,680.1 um2
   * - wire length
     - 151,450 um
     - 151,936 um
   * - power at the workload
     - 66.71 mW
     - 66.73 mW
   * - detailed-route violations
     - 0
     - 0
   * - SLVT share on the final database
     - 13.1% of 23,350 cells
     - 13.1% of 23,484 cells

RC table against OpenRCX on the routed tile (``scripts/rc_correlation.py``, M2 to M5, the tile's
own layers)::

    layer  nets left out  length_um R table/RCX C table/RCX R median C median  result
    M2       15        0      210.7       0.997       1.034    1.000    1.023  PASS
    M3      372        0     9876.2       0.999       0.975    1.000    0.984  PASS
    M4       63        0     1461.2       1.001       1.029    1.001    1.074  PASS
    M5       78        0     3039.7       1.002       0.988    1.002    0.983  PASS
    rc_correlation: 4 of 4 layers within 5%

The stage-margin check of the final stage finds 0 of 19,676 endpoints that met 30 ps at global
route and fail after extraction. The worst endpoint at SS moved from +39.7 ps at global route to
+43.0 ps extracted.

tile-r05 was superseded by tile-r06 (runs/tile-r06.rst) before its scan shift and flat timing
were run.
