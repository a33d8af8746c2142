tile-r06: one register off the clock gates' tree
================================================

tile-r05's view gave the top a tile whose earliest register came 76 ps before the rest
(``u_act_buffer.lane_row[2]`` at 210.2 ps against 277.4 ps and more at SS, a spread of 90.1 ps
against tile-r04's 25.4 ps). The tree builder had left that flop on a leaf net of the datapath
clock's gates, beside four ICGs, where it is clocked without the gate's delay and the registers'
tree below it. On the top, the tile's registers then spread from 466 to 605 ps at global route
(top-g17), over the 100 ps across both levels before the top's own registers were counted.

The tile's tree stage (``flow/tile/cts.tcl``) now moves a flop that it finds on a leaf net of clock
gates to the nearest leaf net of the registers' tree of the same gated clock
(``<clock>_regs``)::

    cts: 2 flops moved from trunk nets to leaf nets
    cts: 1 flops moved from clock gates' leaf nets to register leaf nets

tile-r06 is the tile rebuilt from its clock tree by make on that change, with everything before it
up to date.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r05
     - tile-r06
   * - registers at SS, extracted (min to max)
     - 210.2 to 300.2 ps (90.1 ps)
     - 278.1 to 301.4 ps (23.3 ps)
   * - view, min clock-tree path at SS (rise)
     - 118.7 ps
     - 179.3 ps
   * - setup at SS / hold at FF, final stage
     - +43.0 / +9.2 ps
     - +46.5 / +10.9 ps
   * - detailed-route violations
     - 0
     - 0
   * - SLVT share, final database
     - 13.1%
     - 13.1% (3,068 of 23,476)
   * - stage margin, endpoints that met 30 ps and fail
     - 0 of 19,676
     - 0 of 19,676

RC table on tile-r06, the same table as tile-r05 (``scripts/rc_correlation.py``)::

    layer  nets left out  length_um R table/RCX C table/RCX R median C median  result
    M2       13        0      176.3       0.999       0.990    0.998    0.967  PASS
    M3      365        0     9692.0       0.999       0.972    1.000    0.983  PASS
    M4       62        0     1412.7       1.001       1.056    1.001    1.085  FAIL
    M5       78        0     3029.2       1.002       0.950    1.002    0.963  FAIL
    rc_correlation: 2 of 4 layers within 5%

The same netlist and table, routed again from a different clock tree, moved the tile's M4 ratio
from 1.029 to 1.056 and M5 from 0.988 to 0.950. Both layers are measured on 60 to 80 nets in the
tile. The check is left as it is, and the miss is listed; the next fit of the table takes both
tile routes and the top routed on the table (the plan, section Flow).

``make tile-signoff`` on tile-r06 (tile-so14) ends SIGNOFF PASS with 28 checks passing, the
die-area goal among them: setup +48.3 ps at SS, hold +10.9 ps at FF, 66.73 mW at the workload.
