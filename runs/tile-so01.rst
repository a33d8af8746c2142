Tile sign-off
=============

We ran ``signoff run signoff/sce_tile.toml -j 6`` on the routed tile of tile-r01
(``build/tile/final.odb``, ``final.gds`` and the synthesis netlist ``1_synth.v``). The
first full run (tile-so01, ``--out build/signoff_tile``) passed 26 checks and failed two.
Nothing in the layout had to change.

.. list-table:: Failures of tile-so01
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - structure
     - ``fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_kernel[0], test_mode``
     - Both are unread by design. K is 1, 3, 5 or 7, so the tile takes the padding
       (K - 1) / 2 from bits 2 and 1 of ``cfg_kernel``, and ``test_mode`` is a port of the
       tile interface with nothing behind it in the tile. Both are listed under
       ``[[allow]]`` in ``signoff/sce_tile.toml`` with that reason.
   * - record
     - ``runs/signoff.csv has no row for sce_tile: run once with --record, and commit it``
     - The first full run of the tile. The file is written by a run with ``--record``.

``--only structure`` then passed with the two inputs listed (tile-so02,
``--out build/signoff_tile_so02``). A full run with ``--record`` followed (tile-so03,
``--out build/signoff_tile_so03``), which wrote the tile's 13 figures to
``runs/signoff.csv`` and ended::

    SIGNOFF PASS sce_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

No row for the tile is needed in ``signoff/pending``. Its figures equal those of
tile-so01 below.

Figures of tile-so01
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS, TT and FF
     - +46.2, +135.3 and +183.8 ps
   * - Hold slack, func at SS, TT and FF
     - +33.9, +18.4 and +9.8 ps
   * - Setup and hold slack, shift
     - +7,696.2 ps, +9.8 ps
   * - Clock latency, skew and port skew
     - 285.0, 22.9 and 13.7 ps
   * - Clock slew at the registers
     - 19.4 ps
   * - Placed cells and utilization
     - 23,329, 56.3%
   * - Wire length
     - 151,820 um
   * - Power on the workload, and its IR drop
     - 66.7 mW (56.4 mW of it in the register files), 0.76% (5.3 mV)

Against the flow's own extracted report, sign-off read setup at SS 6.5 ps better
(+46.2 against +39.7 ps) and hold at FF the same (+9.8 ps). The skew of 22.9 ps is the
tile's share of the 100 ps that both levels may use together.

Notes of the run
----------------

- Timing through the register files is an estimate, since their views are typical
  only and derated in the SDC.
- The tile's bench runs through the top (``sce_tb.dut.u_tile0`` to ``u_tile3``).
- drc and lvs read the register file as a black box by its LEF pins, and lvs traced
  metal and vias to the cells' pins without extracting devices.
- Power counts no glitches, and the register files' power is what their Liberty and
  ``power.macro_mw`` give, so power and drop are estimates.
