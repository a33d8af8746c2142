Top grid: via stacks against the deck, and where the static IR drop builds up
=============================================================================

top-p13 is a trial of the top's floorplan stage (``flow/top/floorplan.tcl`` with its
``pdn.tcl``, four threads, own build folder) with a new M8 strap, made to clear the two DRC rules
that top-so01 broke at the grid's M5-to-M8 via stacks. It also records where the IR drop of
top-so05 comes from. Sign-off's DRC and IR were not run on the trial; the figures below are
measurements of the trial database by script and a resistor estimate of the grid.

Via stacks
----------

Each crossing of an M5 strap (0.12 um) with a 1.6 um M8 strap had one stack of
``VIA56_20_1_78_78``, ``via6_7_120_1600_20_1_78_78`` and ``via7_8_120_1600_21_1_78_78``:

- M6.W.2: the M6 pad of every one of the 1,980 stacks is 0.054 x 1.536 um, against the deck's
  0.640 um maximum height. At (33.75, 30.24) it spans y 29.472 to 31.008 um, which is the
  sign-off marker.
- V7.M7.EN.1: the stack has 21 V7 cuts over 20 V6 cuts, and the via7_8 definition has no M7
  overhang, so the two end cuts of every stack (3,960 in all) are flush with M7. At
  (55.35, 29.46) the end cut spans 29.444 to 29.476 um and M7 starts at 29.444 um.

Each M8 strap is now three 0.6 um lines, 1.1 um apart, on the same centres and pitch. On a
0.6 um line pdngen builds 8 cuts a layer, the M6 pad is 0.054 x 0.600 um, and the M7 of the V6
array reaches past the end V7 cuts. pdngen silently drops a line set only 1.0 um from the next,
hence 1.1 um.

.. list-table::
   :header-rows: 1

   * - Measure on the floorplan database
     - 1.6 um M8 (top-r02)
     - three 0.6 um lines (top-p13)
   * - M6 pads over 0.640 um
     - 1,980 of 1,980
     - 0 of 5,940 (all 0.600)
   * - V7 cuts without 11 nm of M7 on two opposite sides
     - 3,960
     - 0
   * - Cuts per crossing, V5 / V6 / V7
     - 20 / 20 / 21
     - 24 / 24 / 24
   * - V8 cuts per M9 crossing
     - 196
     - 210
   * - Stack resistance at sign-off's cut values
     - 1.39 ohm
     - 1.18 ohm
   * - Smallest M6 / M7 area
     - 
     - 0.0324 / 0.0192 um2 (limit 0.0022)

The stage ran in 29 s with no warning and wrote the same feed points. Placement and routing
with the new grid have not run; M6 loses about 28 tracks per crossing instead of 24.

IR drop of top-so05
-------------------

Read from sign-off's current and voltage maps of top-so05 (6.15% on VDD, 9.71% on VSS against
the top's 2.0%):

- The tile's abstract has three pin rectangles on each of its 18 M5 straps per net: the
  full-length strap and two 24 nm stubs at its ends. Sign-off's current map puts each tile's
  95.3 mA in at the rectangles' centres (y 2.172, 59.4 and 116.628 um in the die), 54 points
  per net. The 0.12 um M5 between such a point and the nearest M8 crossing (3.86 ohm/um, up
  to 8 um) alone costs up to 39 mV on VDD and 62 mV on VSS.
- A feed point on an M9 strap reaches only the first M8 crossing above it; the VSS feeds at
  y 9.4 and 59.4 um run 7.3 and 8.0 um of M9 at 12 to 15 mA to get there (up to 28 mV), while
  the VDD feeds land within 4.1 um. This is why VSS is worse.
- The feed points are 50 um apart on each net, and the M8 across the tiles adds 4 to 36 mV
  (VDD) and 6 to 62 mV (VSS) between them. The stacks (1 to 3 mA each) and the RAMs are minor.

A resistor model of the grid, calibrated on top-r02 (41.9 / 66.3 mV against sign-off's
43.1 / 68.0 mV), gives:

.. list-table::
   :header-rows: 1

   * - Grid (estimate, not sign-off)
     - VDD / VSS drop
   * - top-p13's M8 change alone
     - 34.7 / 59.9 mV
   * - 0.6 um M8 lines every 1.667 um, 2.0 um M9 every 10 um per net, today's 36 feeds per net
     - 18.2 / 18.9 mV (2.6 to 2.7%)
   * - the same with a feed point every 50 um on every M9 strap (177 per net)
     - 10.3 mV (1.47%)

With feeds 50 um apart on today's M9, each tile pin row draws about 32 mA from straps 50 um
apart, and 0.33 mA/um x (50 um)^2 / 8 x 0.1 ohm/um is about 10 mV in M8 alone, plus 7 to 9 mV
into the 54 entry points, so the grid alone cannot reach 14 mV (2%). The next grid needs
denser M9 straps, each with its feed points. It has not been built.
