top-r19: main's build from an empty build folder
================================================

``make -k -j3 signoff SIGNOFF_ARGS=--record NUM_CORES=12`` from 17:20 in a new clone of commit
6a89a41, with ``build`` a link to an empty folder under ``/var/cache``. Every stage of both levels
ran, from the technology set-up on, and the ECO stage ended at 20:27.

Reproduction
------------

The flow pins its thread count, and each stage's result matched the earlier builds:

- The tile: its views (``sce_tile.lef``, ``sce_tile_fast.lib``) and netlist are byte for byte
  those of top-r18's build, whose tile stages are tile-r11's. The GDS file has the same size and
  differs in 1,232 bytes; the first differences lie in the library header's time stamp, and the
  others were not traced. Its sign-off in this make, tile-so30, gives SIGNOFF PASS with 28 checks.
- The top: synthesis gives 49,807 cells (46,753 without buffers and ties), as on top-r16. The
  global-routed database (``5_1_grt.odb``) and the detailed-routed one (``5_route.odb``) are byte
  for byte top-r16's, and the reports of placement, the tree and global route are the same files.
- The ECO's database (``5_eco.odb``), the trim's (``5_trim.odb``, the same four swaps, hold
  -4.22 to +5.24 ps) and the final database and netlist (``final.odb``, ``final.v``) are byte for
  byte top-r18's.

Sign-off
--------

- ``sce_tile`` (tile-so30): **SIGNOFF PASS**, 28 checks.
- ``sce_top`` (top-so32): **SIGNOFF PASS**, 29 checks, from 20:35 to 21:10.

The own checks of the same make were still running when this record was written, and the run was
stopped after top-so32; their figures on these databases are top-r18's (runs/top-r18.rst), since
the databases are the same files.
