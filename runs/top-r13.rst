top-r13 and tile-r13: main from an empty build folder, with the weight-macro arbitration
=======================================================================================

``make -k tile-signoff SIGNOFF_ARGS=--record NUM_CORES=12`` and then ``make -k top-views
NUM_CORES=12`` in a new clone of main, with an empty build folder: the tile from 21:36 at
d3534fd (its stage inputs are those of release 1.1), the top from 22:18 at d5d67be, which holds
the RTL of 5505262 (the weight-macro arbitration) and the top's tree stage of a7762ed (useful
skew and scan order, as top-r12).

The run is in progress; this record is completed when it ends.
