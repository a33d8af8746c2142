Long nets of top-r04, global route against extraction
=====================================================

We compared the longest nets of top-r04 net by net and layer by layer at three points: the
global route (``build/top_x02/5_1_grt.odb`` and its guides), the routed database
(``build/top_x02/final.odb``) and the OpenRCX extraction (``build/top_x02/final_slow.spef``). The
nets are the 20 longest signal nets by routed length, leaving out nets with a non-default rule
and the supplies, and the six nets of the failing scan input path. ``scripts/net_compare.py``
traced that path in ``final.odb`` from ``scan_in[6]`` to ``u_tile3/scan_in[0]``. It runs through
``wire2043`` (BUFx12f), ``place5902`` (BUFx3), ``wire10093`` (BUFx16f), ``place5901`` (BUFx3) and
``place5900`` (BUFx6f), so the two long nets driven by BUFx3 are ``net5902`` and ``net5901``.

The script was run twice on one thread, with ``--rc`` naming the RC table that top-r04 read at
global route and then today's refitted table, which differs from it mostly on M2 (C +5.9%), M6
(C -26.8%) and M7 (C +20.5%)::

   openroad -python -exit -threads 1 scripts/net_compare.py --run-dir build/top_x02 \
     --rc build/tech/layer_rc.tcl --path 'scan_in[6]' 'u_tile3/scan_in[0]' --csv nets.csv

How the figures are taken
-------------------------

- Global route length is taken from the guides in ``5_1_grt.odb``, where every box is marked as
  a wire or as one end of a via. Each wire box is cut into gcell-centre to gcell-centre steps,
  and a step is counted once. The plain box length along the layer's direction, summed from the
  guide file, reads long because every box adds a gcell and the boxes overlap where they join
  (``net10090`` on M2 has 104.9 um of boxes, 99.7 um of steps and 99.8 um of routed wire). The
  guide file is still read, and the script stops if its box count differs from the database.
- Layer changes at global route are the via guides, counted once for each gcell and adjacent
  layer pair, so they compare with the routed via count. The Vias column gives the guide's
  layer changes, then the routed vias.
- R and C at global route and routed are the table's per-layer values times the lengths. The
  extracted R is the SPEF total less the via cuts.
- Each ratio cell gives the table over the routed lengths, then the table over the guide lengths,
  both divided by the SPEF. Detour is routed length over guide length.
- Lumping is the Elmore delay from the driver to the slowest load over the SPEF's own network,
  divided by the path resistance times the net's C over two. An evenly spread line gives 1.0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Layers, global route (%)
     - Layers, routed (%)
     - Detour
     - Vias
     - C, run's table
     - C, today's table
     - R, run's table
     - R, today's table
     - Lumping
   * - ``clknet_2_3_0_core_clk_regs``
     - BUFx16f_ASAP7_75t_L
     - 8
     - M4 54, M5 46
     - M4 54, M5 46
     - 0.998
     - 48 / 48
     - 1.11 / 1.12
     - 1.13 / 1.13
     - 0.99 / 0.99
     - 1.00 / 1.00
     - 1.06
   * - ``cfg_width[0]``
     - INVx3_ASAP7_75t_L
     - 5
     - M6 42, M7 26, M4 16, M5 15
     - M6 46, M7 20, M4 17, M5 16
     - 0.920
     - 81 / 55
     - 1.32 / 1.42
     - 1.20 / 1.32
     - 0.99 / 1.06
     - 1.00 / 1.07
     - 1.04
   * - ``net5853``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 42, M7 30, M3 13, M2 8
     - M6 51, M7 17, M3 15, M2 10
     - 0.813
     - 100 / 64
     - 1.43 / 1.73
     - 1.28 / 1.62
     - 1.00 / 1.18
     - 1.00 / 1.19
     - 1.12
   * - ``net5276``
     - BUFx3_ASAP7_75t_L
     - 2
     - M6 62, M5 26
     - M6 63, M5 25
     - 0.995
     - 28 / 32
     - 1.12 / 1.13
     - 0.93 / 0.94
     - 0.99 / 1.00
     - 1.00 / 1.01
     - 1.06
   * - ``net2059``
     - BUFx12f_ASAP7_75t_R
     - 1
     - M6 79, M7 21
     - M6 79, M7 21
     - 1.002
     - 9 / 9
     - 1.29 / 1.29
     - 1.05 / 1.05
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 1.07
   * - ``net5855``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 31, M2 30, M7 15, M3 12, M5 8
     - M2 35, M6 34, M7 16, M5 8, M3 6
     - 0.936
     - 68 / 28
     - 1.31 / 1.39
     - 1.24 / 1.33
     - 1.01 / 1.09
     - 1.00 / 1.09
     - 1.17
   * - ``net2051``
     - BUFx12f_ASAP7_75t_R
     - 1
     - M4 65, M5 17, M3 13
     - M4 65, M5 18, M3 13
     - 1.000
     - 18 / 26
     - 0.89 / 0.89
     - 0.91 / 0.91
     - 1.00 / 1.00
     - 1.01 / 1.01
     - 1.15
   * - ``net5153``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 71, M5 11, M2 7, M3 6
     - M6 71, M5 11, M2 7, M3 6
     - 0.998
     - 20 / 24
     - 0.98 / 0.98
     - 0.79 / 0.79
     - 1.00 / 1.00
     - 1.00 / 1.01
     - 1.39
   * - ``net2061``
     - BUFx12f_ASAP7_75t_R
     - 1
     - M6 75, M5 19, M4 5
     - M6 75, M5 19, M4 6
     - 1.000
     - 7 / 7
     - 1.22 / 1.22
     - 0.97 / 0.97
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 1.07
   * - ``_28738_``
     - INVx8_ASAP7_75t_L
     - 23
     - M4 44, M3 30, M2 17, M5 9
     - M4 47, M3 31, M2 13, M5 9
     - 1.035
     - 88 / 180
     - 0.94 / 0.91
     - 0.96 / 0.93
     - 0.98 / 0.97
     - 0.99 / 0.97
     - 0.67
   * - ``net2054``
     - BUFx12f_ASAP7_75t_R
     - 1
     - M4 33, M5 33, M6 29
     - M5 33, M4 32, M6 29
     - 1.003
     - 19 / 25
     - 0.92 / 0.91
     - 0.85 / 0.85
     - 1.00 / 0.99
     - 1.00 / 1.00
     - 1.22
   * - ``net5750``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 54, M4 19, M7 11, M5 10
     - M6 59, M4 23, M5 11
     - 0.907
     - 87 / 39
     - 1.31 / 1.43
     - 1.11 / 1.25
     - 0.99 / 1.08
     - 1.00 / 1.09
     - 1.12
   * - ``net4974``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 55, M5 21, M7 15, M3 8
     - M6 56, M5 22, M7 14, M3 8
     - 0.990
     - 32 / 32
     - 1.39 / 1.41
     - 1.20 / 1.22
     - 0.99 / 1.00
     - 1.00 / 1.01
     - 1.02
   * - ``net5734``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 80, M5 14
     - M6 80, M5 14
     - 1.002
     - 9 / 9
     - 1.07 / 1.06
     - 0.83 / 0.83
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 1.41
   * - ``net6176``
     - BUFx16f_ASAP7_75t_R
     - 1
     - M4 50, M3 30, M2 20
     - M4 52, M3 31, M2 17
     - 1.016
     - 6 / 64
     - 1.21 / 1.19
     - 1.24 / 1.23
     - 1.00 / 0.99
     - 1.00 / 0.99
     - 0.98
   * - ``net2057``
     - BUFx12f_ASAP7_75t_R
     - 1
     - M6 81, M5 10, M4 5
     - M6 82, M5 9, M4 5
     - 0.996
     - 13 / 13
     - 1.02 / 1.02
     - 0.79 / 0.80
     - 1.00 / 1.00
     - 1.00 / 1.01
     - 1.33
   * - ``net5269``
     - BUFx3_ASAP7_75t_L
     - 2
     - M6 66, M5 19, M3 10
     - M6 67, M5 19, M3 9
     - 0.998
     - 19 / 23
     - 1.49 / 1.49
     - 1.22 / 1.22
     - 1.00 / 1.00
     - 1.00 / 1.01
     - 1.04
   * - ``net5016``
     - BUFx3_ASAP7_75t_L
     - 1
     - M6 27, M4 26, M3 20, M7 13, M5 13
     - M6 27, M4 26, M3 20, M7 13, M5 12
     - 0.995
     - 18 / 20
     - 1.12 / 1.12
     - 1.06 / 1.07
     - 1.00 / 1.00
     - 1.00 / 1.01
     - 1.25
   * - ``net5254``
     - BUFx3_ASAP7_75t_L
     - 2
     - M6 65, M5 24
     - M6 65, M5 24
     - 0.998
     - 24 / 31
     - 1.22 / 1.22
     - 1.00 / 1.00
     - 0.99 / 0.99
     - 1.00 / 1.00
     - 0.91
   * - ``net5263``
     - BUFx3_ASAP7_75t_L
     - 2
     - M6 66, M5 14, M7 11
     - M6 68, M5 14, M7 9, M3 5
     - 0.974
     - 38 / 36
     - 1.27 / 1.30
     - 1.05 / 1.08
     - 0.99 / 1.01
     - 1.00 / 1.02
     - 1.04
   * - ``scan_in[6]``
     - port scan_in[6]
     - 1
     - none
     - M2 51, M3 35, M4 15
     - -
     - 4 / 3
     - 1.22 / 0.00
     - 1.26 / 0.00
     - 0.91 / 0.00
     - 0.90 / 0.00
     - 0.79
   * - ``net2043``
     - BUFx12f_ASAP7_75t_R
     - 1
     - M6 89, M5 7
     - M6 89, M5 7
     - 0.996
     - 10 / 10
     - 1.19 / 1.19
     - 0.90 / 0.91
     - 1.00 / 1.00
     - 1.00 / 1.01
     - 1.26
   * - ``net5902``
     - BUFx3_ASAP7_75t_L
     - 1
     - M3 64, M2 36
     - M3 64, M2 36
     - 1.012
     - 6 / 24
     - 1.00 / 0.99
     - 1.01 / 1.00
     - 1.00 / 0.99
     - 1.00 / 0.99
     - 1.20
   * - ``net10090``
     - BUFx16f_ASAP7_75t_R
     - 1
     - M2 80, M3 20
     - M2 80, M3 20
     - 0.996
     - 8 / 8
     - 0.76 / 0.76
     - 0.79 / 0.79
     - 1.02 / 1.02
     - 1.01 / 1.01
     - 1.55
   * - ``net5901``
     - BUFx3_ASAP7_75t_L
     - 1
     - M2 69, M3 31
     - M2 69, M3 31
     - 0.998
     - 14 / 14
     - 0.92 / 0.92
     - 0.95 / 0.96
     - 1.02 / 1.02
     - 1.01 / 1.01
     - 1.41
   * - ``net5900``
     - BUFx6f_ASAP7_75t_L
     - 1
     - M6 92, M5 8
     - M6 92, M5 8
     - 1.000
     - 7 / 7
     - 1.91 / 1.91
     - 1.44 / 1.43
     - 1.00 / 1.00
     - 1.00 / 1.00
     - 1.08

Over the 20 longest nets the routed length is 0.975 of the guides (3,970 against 4,072 um). The
table's C over the SPEF has a median of 1.21 with the run's table and 1.05 with today's, and the
sum of C on the routed lengths comes to 1.156 and 1.022 of OpenRCX. R agrees within 2.5% on
every routed net under both tables.

- Four nets were routed 6% to 19% shorter than their guides (``net5853``, ``net5750``,
  ``cfg_width[0]``, ``net5855``). Their guides had 1.5 to 2.4 times the routed via count, so the
  global route read them pessimistically, with guide C up to 1.73 of OpenRCX. On the first three
  the missing length is M7 jogs with their V6 layer changes (``net5853`` has 76.4 um of M7 in the
  guide and 35.8 um routed, with 60 against 28 V6 vias).
- ``_28738_`` (23 loads) and ``net6176`` were routed 3.5% and 1.6% longer, with 88 against 180
  and 6 against 64 vias. Most of the extra vias are V2 and V3.
- Every other net follows its guide within 3% of length, with the same layer mix.
- Today's table leaves a spread of 0.79 to 1.44 per net over the 26 nets. On nets that are mostly
  M6 it reads ``net5153`` and ``net2057`` 21% low and ``net5900`` 43% high, so the spread lies
  between nets of one layer rather than between layers.

Scan input path
---------------

On the path nets the guide and the route agree: detour 0.996 to 1.012, the same layers, and the
same via count except on ``net5902`` (6 against 24, +0.30 kohm of cuts on a 2.4 kohm wire).
``net5902``, ``net10090`` and ``net5901`` run on M2 and M3 both in the guides and routed,
``net10090`` with 99.8 um and ``net5901`` with 111.8 um of M2. Only ``net2043`` and ``net5900``
run on M6. The port net ``scan_in[6]`` lies in one gcell, so its guide has no length and its
guide ratios read zero.

A timing session on the flow's libraries, SDC and the tile's slow view from the top-r04 handoff
reproduced both ends of the gap. The same setup then timed ``final.odb`` with copies of the SPEF
in which only the six path nets were changed. In the "even" copies each capacitance (coupling
grounded, as the timer uses it) is split half to each end of the largest resistor at its node,
which is a pi section per segment as the global route estimate builds it. In the "scaled" copies
all of a net's capacitance is scaled to the table over its routed lengths.

.. list-table::
   :header-rows: 1

   * - Parasitics of the path nets
     - Data, port to ``u_tile3/scan_in[0]``
     - Slack
   * - Global route estimate, run's table
     - 432.5 ps
     - +46.7 ps
   * - Global route estimate, today's table
     - 421.0 ps
     - +36.3 ps
   * - SPEF even and scaled to the run's table
     - 431.1 ps
     - +20.7 ps
   * - SPEF even
     - 435.4 ps
     - +16.4 ps
   * - SPEF scaled to the run's table
     - 481.1 ps
     - -29.3 ps
   * - SPEF scaled to today's table
     - 471.4 ps
     - -19.6 ps
   * - SPEF as extracted
     - 491.1 ps
     - -39.3 ps

The global route rows have their own clock (324.8 and 301.6 ps at ``u_tile3``), and every SPEF row
has the extracted clock (286.2 ps), so only the data column compares along the table. Of the 58.6
ps between the estimate and the extraction, about 1.4 ps the other way is left for the routed
geometry and the rest of the network (detours, vias, pin stubs). The table's C per net gives 4.3
to 10.0 ps, depending on the order in which the two changes are made, and where the extraction
places the capacitance gives 48.6 to 55.7 ps. Today's table makes the estimate 11.5 ps faster on
this path, because it lowers M6 by 27% and ``net2043`` and ``net5900`` lie 89% and 92% on M6.

The change sits in the wire delays of the two long M2 nets, at the input pins that they drive
(slew and wire delay from the path reports, run's table for the estimate):

.. list-table::
   :header-rows: 1

   * - Net, into
     - Global route estimate
     - SPEF
     - SPEF even
   * - ``net10090``, ``place5901/A``
     - 109.2 / 35.3 ps
     - 201.0 / 66.1 ps
     - 131.1 / 42.6 ps
   * - ``net5901``, ``place5900/A``
     - 213.2 / 67.3 ps
     - 297.1 / 95.6 ps
     - 231.1 / 73.1 ps

OpenRCX writes the 99.8 um M2 run of ``net10090`` as one 2.88 kohm resistor and hangs 20.0 fF of
its 24.5 fF of coupling on the node at the far end from the driver, with 0.9 fF of ground
capacitance at each end. Of that coupling, 18.6 fF goes to ``net5862`` and ``net5881``, two other
BUFx3-driven repeater nets with 108.4 and 101.6 um of M2::

   4 *57104:12 *57104:14 2877.89
   16 *23202:60 *57104:14 0.00927802
   20 *23495:20 *57104:14 0.00932912

``net5901`` has the same pattern on its 2.95 kohm M2 run (18.6 fF of coupling on the far node).
The estimate that ``estimate_parasitics -global_routing -spef_file`` writes for ``net10090``
splits its 2.94 kohm segment into 8.08 fF at each end. The lumping index of these two nets is
1.55 and 1.41 against 0.99 and 1.00 on the estimated network. An evenly spread line has an
Elmore delay of RC/2 and the pi section keeps that, so the extracted network is the pessimistic
one here.

What the table does not explain
-------------------------------

- Placement of coupling on long single-shape wires. This is most of the scan path's gap, and a
  per-layer table cannot move it, since the totals are near the table already (the path's six
  nets carry 106.7 fF by the run's table against 101.4 fF extracted).
- Neighbours. The SPEF reads the three M2 repeater nets ``net10090``, ``net5862`` and ``net5881``
  18% to 32% above the run's table, while ``net5900`` on M6 reads at about half of it. A table per
  layer cannot follow that, and the same M2 nets have the highest lumping (1.41 to 1.67, with
  ``net5901``).
- Detours and layer changes. Where the detailed router left out the M7 jogs of a guide, the
  estimate is pessimistic. None of these nets is on the scan path.
- Vias and pin access. The extra vias of ``net5902``, ``_28738_`` and ``net6176`` are mostly V2
  and V3.
  None of the nets has routed M1 wire, and the V1 count matches the guides on every net but
  ``cfg_width[0]`` (4 against 5).
- The guide's layer against the routed layer. Apart from the M7 jogs above, every net is routed
  on the layers of its guide. The largest other shifts are on ``net5855`` (12.3 um less M3 and
  6.1 um more M2) and ``_28738_`` (8.8 um more M4), and neither is on the scan path.

Not checked
-----------

- The pessimism of the lumped coupling was not checked against another extraction, and nothing
  in the flow was changed for it. Options for a next run are shorter M2 and M3 runs on repeater
  nets or layer assignment that moves them up, and both are untried.
- The 82 slew pins at SS were not traced. On the scan path the slew at ``place5900/A`` is
  297.1 ps extracted and 231.1 ps with the even network, so the same effect may lie behind some
  of them.
- The capture clock side of the gap (the clock at ``u_tile3`` 38.6 ps earlier extracted than
  estimated) is outside this comparison.
- Only the slow SPEF and the func mode were used. The pin stubs from a pin to its gcell centre,
  which the estimate adds, were not measured.

top-r05
-------

The same comparison on top-r05 (``scripts/net_compare.py --run-dir build/top --rc
build/tech/layer_rc.tcl --path 'scan_in[7]' 'u_tile3/scan_in[1]'``), routed on the fitted table
with repeaters every 145 um:

- The 20 longest nets are 184 to 236 um routed, none of them on M2 for most of its length. The
  table over the SPEF reads C at a median of 1.156 (0.794 to 1.467) on the routed lengths and 1.234
  on the guides, and R within 0.6%. The table is fitted on nets with 90% of their length on one
  layer, and these long nets mix M6 with M7 and M3 legs, where it reads high.
- Detours stay small (median 0.984 of the guide), except ``net5245`` and the trunk hop
  ``clkbuf_tile_trunk_3_net`` (0.773 and 0.877), whose guides held jogs that the router dropped.
- The path from ``scan_in[7]`` into ``u_tile3`` still runs two of its segments on M2:
  ``net11193`` (80% M2, 136 um) and ``net11192`` (71% M2, 137 um), both driven by BUFx12f. Their
  extracted networks delay the far end 1.48 and 1.46 times as much as an evenly spread line
  (84.7 and 82.3 ps Elmore), the lumping found on top-r04. The repeater rule caps the wire's
  length but not its layer.
