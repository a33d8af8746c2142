RC table against OpenRCX
========================

The specification requires the per-layer R and C used before routing to lie within 5% of
OpenRCX on M2 to M7. ``scripts/rc_correlation.py`` takes the routed database, its OpenRCX
SPEF (the kit's rules, as ``flow/tile/final.tcl`` extracts) and the table in
``build/tech/layer_rc.tcl``. For each layer it takes the nets whose routed length lies at
least 90% on that layer and is at least 10 um, and compares the table's R and C times the
length with the SPEF's wire R (via resistance taken out) and C (pin capacitance taken out).
Clock nets with a non-default rule are left out.

First record, on tile-r02 (built with the platform's ``setRC.tcl`` values)::

    layer  nets left out  length_um R table/RCX C table/RCX R median C median  result
    M2       14        0      187.5       1.515       1.100    1.513    1.066  FAIL
    M3      355        0     9689.8       1.167       0.936    1.166    0.931  FAIL
    M4       68        0     1537.3       1.126       1.171    1.122    1.181  FAIL
    M5       87        0     3420.1       1.021       1.075    1.020    1.110  FAIL

The platform's values come from its own correlation on other designs and missed by up to
52% (R on M2). The script's fitted table, the measured layers divided by their ratios, was
committed as ``flow/tech/rc_fit_tile.tcl``, and ``flow/tech/make_tech.py`` now takes M2 to M5
from it. The tile was rebuilt with that table from the floorplan on (tile-r03), and measured
again on its own routing::

    layer  nets left out  length_um R table/RCX C table/RCX R median C median  result
    M2       12        0      147.6       1.012       0.979    1.012    0.959  PASS
    M3      366        0    10420.1       0.991       1.002    0.991    0.996  PASS
    M4       68        0     1467.5       0.992       0.974    0.991    0.982  PASS
    M5       79        0     3237.3       0.993       1.044    0.993    1.044  PASS
    rc_correlation: 4 of 4 layers within 5%

The same database with every R and C of the table raised by 10% fails all four layers
(ratios 1.07 to 1.15, ``make rc-broken``).

Open: M6 and M7 carry no tile wiring, so they keep the platform's values until the top's
routed database measures them (``make rc-top``). M2 is measured on 12 nets only, because the
tile routes little on M2 over long runs. The C of M5 sits at 1.044, near the limit.
