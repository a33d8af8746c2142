rc-c03: one RC table per level
==============================

rc-c02 fitted one value a layer on tile-r04 and top-r04. Both levels were then routed on it
(tile-r05 and tile-r06, top-r05), and ``make rc-tile`` and ``make rc-top`` measured them:

.. code-block:: text

   tile-r06  M2 0.990  M3 0.972  M4 1.056 FAIL  M5 0.950 FAIL           (C, table over OpenRCX)
   top-r05   M2 0.960  M3 0.993  M4 0.879 FAIL  M5 0.897 FAIL  M6 1.036  M7 0.984

R was within 1% on every layer at both levels. The levels' own capacitance fits are:

=====  ==============  =============  ========
Layer  tile-r06        top-r05        top/tile
       (fF/um)         (fF/um)
=====  ==============  =============  ========
M2     0.179336        0.184993       1.032
M3     0.166120        0.162501       0.978
M4     0.159360        0.191378       1.201
M5     0.165210        0.174889       1.059
=====  ==============  =============  ========

No single M4 value can be within 5% of both (a ratio of 1.201 needs at least 9% at one end). On
top-r04, before the repeaters, the same ratio was about 1.04 on M4. The repeaters every 145 um
turned the top's long M4 and M5 runs into short legs in the channels beside the tiles, where the
neighbours are dense, while the tile's M4 runs between macro pins with few neighbours.

Fix
---

``flow/tech/rc_fit.py`` now writes one file per level, ``flow/tech/rc_fit_tile.tcl`` and
``flow/tech/rc_fit_top.tcl``, each with the values fitted on that level's own route (inputs in
``runs/rc-c03/``, the CSV files that ``rc_correlation.py --fit-csv`` wrote). ``make_tech.py``
writes ``layer_rc_tile.tcl`` and ``layer_rc_top.tcl``, and each level's ``wire_rc`` file and RC
check read its own table. Layers that a level does not route (M6 and M7 for the tile) keep the
platform's values.

The tables are exact on the runs that they were fitted on. Whether they hold is shown by the next
route of each level on them (tile-r07 and top-r06), whose figures are in their run records.

The top's repeater spacing was derived again from its table (``flow/top/repeater_spacing.py``):
BUFx6f on M6 at 0.1246 fF/um has its best spacing at 150 um, against 145 um at 0.129 fF/um, so
``TOP_MAX_WIRE_LENGTH`` is 150.
