top-g19: the tile trunk routed first on M6
==========================================

On top-r05 the trunk hops to ``u_tile2`` and ``u_tile3`` took 91 and 32 um of M7 beside their
107 um of M6 at global route, because M6 is the only free horizontal layer over the tiles and the
trunk was routed among the signals. The estimate put those tiles' clock pins 50 to 60 ps later than
the tree stage had, and the skew across both levels read 109.6 ps at SS at global route.

top-g19 repeats top-r05's tree repair and global route from its ``4_1_cts.odb`` with two changes,
kept in a copy of the stage scripts outside main's flow:

- Global route first routes the ten trunk nets alone (the root, the repeaters and the four tile
  drivers), with the clock layers set to M6-M7. Every other net is cut to one pin for that route,
  so the router skips it, with the dont-touch marks of the tree lifted and set again. The pins are
  joined again inside an incremental route, which then routes the rest around the trunk. The
  parasitic estimate has to be taken from placement once before the repairs, or the resizer stops
  with EST-0104.
- The tree stage balances the tiles' delay chains with the clock estimated on M6 for the tiles'
  arrivals, and on M5 for the top's registers, since the trunk is now straight M6 and the top's
  trees stay on M4 and M5.

.. list-table:: Global route, SS unless named
   :header-rows: 1

   * - Figure
     - top-r05
     - trunk first only (top_tf)
     - top-g19
   * - M6 / M7 on the hops to u_tile2 and u_tile3 (um)
     - 97 / 91 and 97 / 32
     - 107 / 0 and 107 / 0
     - 107 / 0 and 107 / 0
   * - tile clock pins (ps)
     - 330.6, 324.3, 371.0, 381.1
     - 327.1, 304.5, 289.6, 277.7
     - 305.4, 304.9, 290.4, 297.1
   * - both levels at SS / FF (stage report)
     - 109.6 / 109.4 ps
     - 119.5 / 73.6 ps
     - 67.8 / 54.6 ps
   * - setup / hold after repair
     - +83.2 / +4.0 ps
     - +75.6 / +10.0 ps
     - +78.6 / +9.9 ps
   * - hold buffers at the tree / at global route
     - 4,290 / 313
     - 4,290 / 393
     - 4,295 / 235

Routed first, every hop gets 107 to 109 um of M6 for its 107 um span, as in top-g10. Without the
M6 estimate in the tree stage the tiles then come early (277.7 ps at ``u_tile3``) and the skew gets
worse at SS, as top-g10 found; with it, the four pins lie within 15 ps and the top's registers
within 64 ps.

The detailed route of top-g19 is the check of this at extraction. It was started on five threads
beside the sign-off of top-r05; its outcome is added here when it ends.
