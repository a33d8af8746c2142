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

The scripts of top-g19 are kept as a patch against main's stage scripts at 691d1dc
(``runs/top-g19.patch``: ``flow/top/global_route.tcl`` and ``flow/top/cts_repair.tcl``). The patch
was applied to main's flow for top-r06.

Routed and extracted
--------------------

top-g19 was then routed on five threads (0 violations, about two hours) and taken through the final
stage by ``make do-top-route do-top-final`` with the patched scripts, and the flat check was run on
it as ``make flat-timing`` runs it. No sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r05
     - top-g19
   * - tile clock pins at SS, extracted (ps)
     - 328.1, 317.9, 333.6, 342.2
     - 296.9, 305.2, 287.5, 292.9
   * - flat skew at SS / FF
     - 89.8 / 111.3 ps (FF fails)
     - 92.4 / 89.9 ps (both pass)
   * - flat setup at SS
     - -40.4 ps (``scan_in[7]`` into ``u_tile3``)
     - +10.9 ps
   * - setup at SS, final stage
     - +33.1 ps
     - +31.5 ps
   * - hold at FF, final stage / flat
     - -10.5 / -10.5 ps
     - -8.8 ps (TNS -98.7 ps) / -18.9 ps (TNS -306.9 ps)
   * - slew over 320 ps at SS, final stage
     - none
     - 3 pins (worst 334.5 ps at ``u_tile3/act_value[14]``)

The trunk routed first holds its estimate: the tiles' pins come within 18 ps of each other after
extraction, and the skew across both levels passes at both corners. Flat setup passes too, since
the tiles' registers no longer come late against the reference of the port budgets. Hold at FF
stays open on the same class as top-r05 (the requantizers), deeper in the flat check, and three
pins exceed the slew limit.
