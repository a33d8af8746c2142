top-r08 and tile-r08: both levels from an empty build folder at 0223a4d
========================================================================

``make -j3 signoff SIGNOFF_ARGS=--record`` from an empty build folder at commit 0223a4d, twelve
threads in every stage (``NUM_CORES`` 12, the Makefile's default from that commit), started at
11:38 on a new machine whose build folder of top-r07 had been lost. Log ``build/signoff_make.log``.

Tile (tile-r08) and its sign-off (tile-so17)
--------------------------------------------

The tile was built again from synthesis and signed off by ``make tile-signoff`` with ``--record``:
SIGNOFF PASS, 28 checks passing, not applicable frozen, antenna, rebuilt, levels, faults and
record. Its figures are tile-r07's to the last digit: setup +68.6 ps at SS, hold +6.2 ps at FF,
23,335 placed cells, utilization 52.03%, die area 11,022.36 um2, static IR drop 0.744%, power
66.7 mW, clock skew 29.1 ps, clock slew 18.9 ps, 0 router violations, 0 DRC violations. Ten
threads (tile-r07) and twelve (tile-r08) gave the same database figures.

Top (top-r08)
-------------

The top repeats top-r07 figure for figure up to the ECO stage, the last stage read in this record:
placement setup +104.3 ps and hold +11.8 ps; global route with 322 hold buffers, skew across both
levels 78.6 ps at SS (top registers 475.8 ps to the tiles' 554.4 ps) and 71.8 ps at FF; detailed
route 0 violations; before the ECO the same 112-pin slew list (worst ``_61455_/A`` 380.5 ps against
320), and the ECO changes the same 413 nets. At 16:35 the ECO stage was in its routing step; its
final stage, views, the top's sign-off run and the own checks had not run when this record landed,
and the session's time ran out before they could. They are the next step, from this build or a
new one.
