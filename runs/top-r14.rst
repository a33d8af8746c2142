top-r14: main with the weight-macro arbitration's lower bound, from an empty build folder
========================================================================================

``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from 00:58 in a new clone of f0bbee2,
whose build folder holds only a copy of tile-r13's stages (the tile's inputs are unchanged, so
every tile stage is up to date by its content stamp). The top's RTL is that of f0bbee2; its tree
stage is that of a7762ed.

- tile-r14 = tile-r13 = tile-r11: SIGNOFF PASS, 28 checks, on this commit's bench and RTL.
- Synthesis: 49,555 cells, 46,529 without buffers and ties (at most 48,000; top-r13 48,860,
  release 1.1 45,756), 10,923 flops.
- Tree stage: 2,016 hold buffers, setup +73.2 ps, hold +8.8 ps. No leaf net of a weight reader's
  gated clock reaches more than 46 register pins (top-r13: 114 on one leaf of reader 2).
- Global route: 429 hold buffers, setup +83.7 ps, hold +9.3 ps (top-r13: +79.5 and +9.9).
- Detailed route: 0 violations (ended about 02:30).
- ECO: on the routed database's extraction setup +31.1 ps and hold -4.6 ps; 55 buffers and 297
  hold buffers, 688 nets changed, setup +44.2 ps and hold +10.0 ps on that extraction (top-r13:
  +41.2 and +1.9 as routed, 374 hold buffers).

The ECO's routing stood at 2 violations in its later passes when this record was last written, at 03:10, so top-r14 has no final
database, sign-off or own checks in this record. Its folder is not kept; ``make signoff`` from an
empty folder at main rebuilds it.
