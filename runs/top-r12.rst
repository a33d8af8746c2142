top-r12 and tile-r12: main's flow from an empty build folder, not finished
============================================================================

``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` in a new clone of 9d972ad (the useful
skew and scan order of top-t11 on cde0f52; its stage inputs are those of main from a7762ed on),
with an empty build folder, started at 02:48 beside the end of top-r11 and its sign-off.

- tile-r12 repeats tile-r11 (the tile's inputs are unchanged).
- The top's tree stage and global route repeat top-t11 exactly: 2,082 hold buffers at the tree
  stage, 276 at global route, setup +84.7 ps and hold +9.7 ps at global route, skew across both
  levels 73.2 ps at SS and 44.6 ps at FF there (runs/top-t10.rst).
- The first detailed route was killed by the kernel's out-of-memory killer at 04:02 (22.6 GB
  resident), while top-r11's sign-off, its own checks and a hold analysis ran beside it. make
  was started again at 04:37 on the same folder, every earlier stage up to date.
- The detailed route ended at 05:36 with 0 violations.
- On the routed database's own extraction, at the start of the ECO stage, setup is +14.1 ps at SS
  and hold -0.04 ps (top-r11: +58.7 and -1.09). The ECO's repair inserted 57 buffers and 103 hold
  buffers (top-r11: 70 and 125) and brought setup to +39.2 ps and hold to +10.0 ps on that
  extraction, 322 nets changed.

The worst setup endpoint as routed is ``g_requant[2].u_requant.biased[32]`` (+95.2 ps at global
route, +14.1 ps extracted; +100.0 ps at global route on top-r11). Its path leaves
``g_requant[2].u_requant.buffer_read[1]`` through two placement buffers (BUFx10) of a high-fanout
net, the second with 164.9 ps of delay, into a NAND2x1 with 126.5 ps, so the loss comes from that
net's routed wire and slew, not from the clock: launch and capture sit in the same gated tree of
the requantizer, which the trim does not touch. It is one of the long nets whose global-route
estimate misses extraction (runs/long-nets.rst).

The session ended during the ECO's routing, so top-r12 has no final database, sign-off or own
checks yet. Its folder is not kept; ``make signoff`` from an empty folder at main rebuilds it.
