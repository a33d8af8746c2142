top-t03: far clock gates moved to the nearest leaf
==================================================

top-t03 was the first tree stage of top-r06, on tile-r07's views and the top's own RC table. Its
far-sink step treated a clock gate on a leaf net like a far flop: a gate more than 25 um from its
leaf buffer moved to the nearest leaf of its tree within 25 um, or got a buffer of its own fed by
the nearest trunk net. The aim was the two window gates that hung 107 and 112 um from their leaf
buffer on top-r05, whose registers were the top's latest (566.4 ps at SS).

It made the tree worse:

.. code-block:: text

   cts: leaf balance, 186 changes, target 461.2 ps, leaf means 444.5 to 542.3 ps     (top-t03)
   cts: leaf balance, 167 changes, target 479.0 ps, leaf means 461.9 to 505.7 ps     (top-r05)

   slow core_clk registers 9297 insertion_mean_ps 479.2 min_ps 459.3 max_ps 556.7 spread_ps 97.4
   slow noc_clk registers 1597 insertion_mean_ps 202.3 min_ps 191.4 max_ps 232.2 spread_ps 40.7

against 44.9 and 19.2 ps of spread on top-r05 at the same stage. The latest leaf groups were the
registers of g_wgt[1].u_wgt_reader's window gate (542 ps) and g_wgt[2].u_wgt_reader's main gate
(528 to 532 ps), and on noc_clk the two u_noc_tx gates, which had been given buffers fed from the
trunk. The gates tree is not balanced leaf by leaf: the builder sets the delay above each gate for
its gated branch, so its leaves lie at different depths, and a gate moved by distance alone lands
at the wrong depth. The leaf balance only adds delay and cannot bring a late branch back.

The run was stopped in global route. The flow now leaves each gate at its depth and gives a far gate
a copy of its own leaf buffer beside it, fed by the same net (``flow/top/cts.tcl``, section TRUNK AND FAR FLOPS),
which top-r06 uses. There the leaf means came to 443.9 to 497.0 ps.
