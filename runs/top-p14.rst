Top grid for the IR limit, judged by sign-off's IR check
=========================================================

top-p14 judges new M8 and M9 patterns of the top's grid with sign-off's own IR check. Each trial
takes top-r02's final database (``build/top/final.odb``), removes the grid with
``pdngen -ripup``, builds the candidate grid with the top's ``pdn.tcl`` on it (four threads), and
runs ``signoff run --only ir`` on a copy of ``signoff/sce_top.toml`` that reads that database and
the feed points that ``pdn.tcl`` wrote. Signal wires are left as routed, so the new stacks may
short them; the IR check reads only the supply nets and the instances' power, so the figures
hold for the grid, but no other check was run on these databases.

Cause
-----

In the current map of the first trial, the centre of each tile's M5 pin strap (y 59.4 um), where
sign-off puts a third of the strap's current, draws 2.9 mA. With VDD lines at 58.576 and
61.910 um, that current runs 0.79 um and 2.24 um of 0.12 um M5 to the nearest stacks::

    M5 532.632 58.615 -> M5 532.632 59.400   1.856e-03 A
    M5 532.632 59.400 -> M5 532.632 61.637   1.054e-03 A

The M5 alone costs about 5.6 mV of the 14.1 mV there, and a stack of 8 cuts a level, by the cut resistances, about 5 mV.
M8 lines of both nets close to the pin rows cut the first part, which the resistor estimate of
top-p13 had underrated (it gave 10.3 mV for the first trial).

Trials
------

.. list-table::
   :header-rows: 1

   * - Grid (M8 lines 0.6 um wide in every trial)
     - Feeds per net
     - VDD
     - VSS
   * - top-r02: 1.6 um M8 straps every 12.96 um per net, 1.6 um M9 every 50 um (top-so06)
     - 36
     - 6.15%
     - 9.71%
   * - M8 VDD and VSS alternating every 1.667 um; 2.0 um M9 every 10 um per net
     - 177 / 180
     - 2.02% (14.1 mV)
     - 1.93%
   * - p1: M8 VSS-VDD pairs 1.1 um apart every 3.334 um, a pair straddling y 59.4 um and the end
       rows (2.172 and 116.628 um) on line centres; 2.0 um M9 every 10 um per net
     - 177 / 180
     - 1.50% (10.5 mV)
     - 1.55% (10.8 mV)
   * - p2: as p1 with 2.0 um M9 every 5 um per net
     - 354 / 357
     - 1.33%
     - 1.40%

Every M9 strap is fed at y 9.4, 59.4 and 109.4 um, 50 um apart along the strap, which stands for
an SoC grid whose straps cross the top's every 50 um. p1 takes the same share of M6 under M8 as
the alternating pattern (1.2 um of every 3.334 um, 36%, against 28% for top-r02's three-line
straps) and meets the 2% with 0.45 points to spare. It was committed for the next run (acf8318,
``flow/top/pdn.tcl`` with its feed points in ``signoff/sce_top.toml``) and backed out of main with
the rest of that flow (40fe717) when global route overflowed (top-g13); it returns with the next
run. p2 was kept out, since it doubles M9 for 0.17 points.

Not checked
-----------

DRC of the pairs (0.5 um of M8 between a pair's lines) was not run; pdngen built every line.
The power of the next run will differ from top-r02's 311 mW, so the figures above are for this
database only. Routing over the tiles with 36% of M6 under stacks is judged at the next run's
global route.
