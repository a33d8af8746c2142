Tile placement with the scan enable free
========================================

The flow reads ``constraints/sce_tile_func.sdc`` and then removes the case analysis on
``scan_en`` and ``test_mode``, so that the shift paths are timed and get hold repair
along with the functional ones. In the first placed run (tile-p01, netlist of tile-s01)
every violating endpoint was a scan enable pin::

    0* |  0 |   0 |   0 |  0 | 0 | +0.0% | -918.723 | -2218.7 | -1722884.1 | 4195 | g_accum\[6\].u_accum.history1_word\[46\]$_SDFF_PN0_/SE
    final | 129 | 420 | 116 | 95 | 0 | -0.0% | -89.993 | -1390.0 | -159130.6 | 2984 | g_accum\[5\].u_accum.read_word\[31\]$_SDFF_PN0_/SE

Cause
-----

``scan_en`` drives the SE pin of all 4,607 scan flops and both clock gates. With the
port budget of the functional mode (650 ps outside the tile) the tree of 369 buffers
that placement built for it had 350 ps, and it still missed by 90 ps after repair. Repair spent its effort
on these endpoints, and the timing-driven placement reweighted the nets around them.
The scan enable only changes between shift cycles, which are 10 ns long, and the
sign-off modes hold it constant.

Fix
---

Global placement and the placement stage relax the setup check from ``scan_en`` to ten
cycles with a multicycle path, and keep its hold check at the launch edge. The
committed SDCs are unchanged. We also cut the growth factor of the floorplan from 1.10
to 1.04 (see tile-s01).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow worst slack (ps)
     - Functional WNS (ps)
     - Functional TNS (ps)
     - Utilization
   * - tile-p01, scan enable timed at 1 GHz
     - -91.0
     - +93.2
     - 0
     - 48.6%
   * - tile-p02, scan enable relaxed
     - +105.6
     - +105.7
     - 0
     - 51.5%

The functional figures are from ``flow/tile/report.tcl`` with the committed SDC at SS.
tile-p02 ran on the netlist of commit 22522f1 (tile-s03), so the two rows differ in
RTL as well. Global placement also took about 3 minutes instead of 11.

Not checked
-----------

- The scan enable tree is still built by placement repair, not by a dedicated
  buffer tree, and its skew against the clock was not looked at.
