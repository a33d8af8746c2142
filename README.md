# Bangka-SCE

Bangka-SCE is a run-length sparse INT8 convolution engine for a smart-camera SoC, built in
ASAP7 as a hardened tile `sce_tile` (placed four times, eight `fakeregfile_64x64` each) and a
top `sce_top` (six `fakeram_256x64`), 38 SRAM macros in all. It takes run-length coded
weights and activations on a 128-bit valid/ready stream at 800 MHz, multiplies every
nonzero activation of an input channel with every nonzero weight of that channel at up to
32 products per cycle on a 1.0 GHz core clock, and sends requantized INT8 results on a
second 128-bit stream. The specification is `doc/plan.rst` with `doc/interface.rst`; the
review findings and the test or run that covers each are in `doc/design_review.rst`.

![Routed tile, 96.3 x 114.5 um: eight register files east, logic west and in the middle band (run tile-r04)](runs/tile-r04.png)

## Status

`sce_tile` is signed off. Its current run is tile-r06, built by `make tile-views` on the RC table
that is now fitted to both levels' routed databases (rc-c02), and `make tile-signoff` on it
(tile-so14) ends SIGNOFF PASS with 28 checks, the die-area goal among them: setup +48.3 ps at SS,
hold +10.9 ps at FF (runs/tile-r06.rst). The earlier passes (tile-so09 to tile-so13) are in
`runs/runs.csv`. Its RC table check misses on M4 (1.056) and M5 (0.950) of tile-r06, where tile-r05
on the same table read 1.029 and 0.988.

`sce_top` is not signed off. Its current run is top-r05, built by make from an empty build folder
on tile-r06's views with main's flow at 691d1dc: the fitted RC table, repeaters every 145 um on the
strip, copies of clock gates for far register groups and stage margins derived from top-r04
(runs/top-r05.rst). It routed with 0 violations. Its full sign-off run by `make top-signoff`
(top-so16) ends SIGNOFF FAIL with 26 checks passing, `drc`, `lvs`, `ir`, `routing`, `levels` and
the die-area goal among them. Setup now passes (+23.9 ps at SS, against -41.5 ps on top-r04) and so
does slew (82 pins over on top-r04, none now). Open are hold at FF (-10.5 ps, 99 endpoints of the
drain into the requantizers), clock slew at TT on 13 pins (62.7 ps against 60) and, in the
project's own checks, the RC table on M4 and M5 and flat timing (setup -40.4 ps into `u_tile3`'s
scan chain, skew 111.3 ps at FF). The run failed, rather than ending open, on two rows of the
pending list under which nothing fails any more (setup and slew); the list is now up to date. A
trunk to the tiles routed first on M6, with the tiles balanced on an M6 estimate (top-g19, kept as
`runs/top-g19.patch`, not in main's flow), routed and extracted, passes the flat skew (92.4 ps at
SS, 89.9 ps at FF) and the flat setup (+10.9 ps), while hold at FF stays open (-8.8 ps). Main's flow reproduces top-r05 (`make top-signoff` finds every stage up to date).
The RTL is frozen at commit 312cb5c
(`doc/plan.rst`, section RTL freeze and outline). Figures name the run in `runs/` (table
`runs/runs.csv`) or the sign-off run that made them; `runs/signoff.csv` holds the recorded sign-off
figures. Placement figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV, the macro
derates and the uncertainties in the SDC; they are not sign-off. Register-file and RAM timing and
power rest on typical-only macro views, derated, and are estimates.

Against top-r03 the flow of top-r04 lays M8 in VSS-VDD pairs every 7.04 um with 2.0 um M9
every 10 um, sets a 320 ps transition limit for the whole design in the top's SDC, gives each
load its own tie cell, repairs the `test_mode` net, repairs at global route with a 25% slew and
capacitance margin, and gives each group of far flops one clock buffer (runs/top-g15.rst,
runs/top-r04.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the die-area goal | tile-so14 on tile-r06 (earlier tile-so09 to tile-so13) |
| Tile setup / hold | 1.0 GHz at SS, hold at FF | setup +48.3 ps at SS, hold +10.9 ps at FF | tile-so14 |
| Tile slew | Liberty limits at every corner | worst 0.272 ns at FF against 0.32 ns | tile-so09 |
| Tile utilization | 52% | 52.0% on the final database (sign-off figure) | tile-so09 |
| Tile static IR drop | 1.0% of the 3% | 0.74% VDD, 0.72% VSS | tile-so09 |
| Tile clock | part of the 100 ps across both levels | registers 276.4 to 301.8 ps at SS (flat, tile alone), skew 25.4 ps, port skew 13.6 ps | tile-so09, `make flat-timing-tile` on tile-r04 |
| Stage margin | no endpoint that met its global-route margin fails after extraction; margins derived from the slack change between stages | tile 0 of 19,676 at 30 ps (tile-r06); top 0 of 45,847 at 85 ps (top-r05; top-r04 had 1 at 30 ps); margins 0/70/85 ps at the top and 50/30/30 ps in the tile, derived from top-r04 and tile-r04 (doc/plan.rst, Stage margins) | `make stage-margin-top` on top-r05; runs/stage-margins.rst |
| RC table against OpenRCX | within 5% on M2-M7 | one table for both levels (rc-c02): M2, M3, M6 and M7 pass at both levels, R within 1%; C off on M4 and M5: 0.879 and 0.897 on top-r05, 1.056 and 0.950 on tile-r06 (M6 and M7 are top layers only) | `make rc-top` on top-r05, `make rc-tile` on tile-r06; runs/rc-c02.rst |
| Top, clock tree | 1.0 GHz at SS, hold at FF | setup +66.5 ps, hold +8.0 ps after repair, 4,290 hold buffers | top-r05 (tree stage) |
| Top, global route | 1.0 GHz at SS, hold at FF, no overflow | setup +83.2 ps, hold +4.0 ps, no overflow | top-r05 (global-route stage) |
| Top, routed and signed off | SIGNOFF PASS | SIGNOFF FAIL: routed with 0 router violations, GDS, final stage and views by make; 26 checks pass, among them equivalence, RTL and gate-level simulation, crossings, structure, levels, power (311.6 mW), grid, IR, routing, `drc` (on the 144 of 720 windows that the deck drew), `lvs` and the die-area goal; setup +23.9 ps at SS; open are hold -10.5 ps at FF (99 endpoints) and clock slew 62.7 ps at TT on 13 pins | top-r05 (flow 691d1dc), top-so16; top-r04: top-so15 (SIGNOFF OPEN) |
| Core clock skew across both levels | 100 ps | 89.8 ps at SS and 111.3 ps at FF, flat on both netlists and SPEFs (top-r04: 74.2 and 87.5 ps); 92.4 ps at SS and 89.9 ps at FF with the trunk routed first (top-g19, not in main's flow) | `make flat-timing` on top-r05 |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 (workload), 94.52 lowest run, 98.07 on one-beat groups (floor 95) | signoff bench, tile-so09 |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,350 placed | tile-so09 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,756 logic cells (48,720 in all) | top-s07, top-so09 |
| SLVT share | at most 28% | tile 13.1% of 23,476 cells, top 5.4% of 59,830 cells, both on the final databases | `make vt-final` on tile-r06 and top-r05 |
| Top channels | at most 12 um | 11.568 um | top-p12 |
| Outline | 5:1 strip | top 594.0 x 118.8 um, tile 96.282 x 114.480 um | top-p12, tile-so09 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | tile-so12, top-so13 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30 and 17/20, top 28/30 and 19/20 | tile-so12, top-so13 |
| Scan | every register but the reset synchronizers | tile: 2 chains of 2,286 and 2,285 flops shift on the routed netlist, and the self-test fails a cut chain; top: all 11 chains (4,646, 4,645 and 1,585 flops of its own, and the tiles' 8) shift on the final netlist, and the self-test fails the chain with an open scan input and the tile chain with a tied one | `make scan-shift-tile`, `make scan-shift-top` on top-r03, top-r04 and top-r05 |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` |
| Static IR drop, top | 2.0% of the 3% | 1.646% VDD and 1.735% VSS, both at `u_tile3` (311.6 mW) | top-so16 |

### Closed

- The top's setup and slew: setup +23.9 ps at SS and no pin over the 320 ps limit on top-r05
  (top-so16), against -41.5 ps and 82 pins on top-r04, from the fitted RC table and BUFx6f
  repeaters every 145 um (runs/top-r05.rst). The stage-margin check passes (0 of 45,847 endpoints
  that met 85 ps at global route fail after extraction).
- The tile's register spread: one flop that the tree builder left on a clock gates' leaf net is
  moved to a register leaf (tile-r06, 23.3 ps at SS against 90.1 ps on tile-r05).
- SLVT share on both final databases: tile 13.1%, top 5.4% (`make vt-final`).
- `sce_tile` signed off (tile-so09, and tile-so11 under sign-off 1.6d). The fast-corner slew
  miss of tile-so07 came from the repair stages, which load SS and FF together and then never
  report a slew against the fast library (tile-e01). A slew repair with FF alone now runs
  before detailed routing (`flow/tile/slew_fast.tcl`, tile-r04).
- The tile's outline: 52.0% utilization on the final database, from the growth measured on
  tile-r01.
- The second plan review's six cases, each with a directed case or assertion in the bench
  (`doc/design_review.rst` R12 and R13 for the two that held).
- The bench checks that `out_valid` is 1 when the drain resets of the `resets` case strike
  (stimulus bit 49), and fails on a copy without the output stall.
- RTL frozen at 312cb5c, with the outline derived in `doc/plan.rst` (section RTL freeze and
  outline). Coverage runs in CI.
- `make signoff` ran on top-r03 as its parts (`make top-signoff` beside
  `make tile-signoff own-checks`, since one make with both sign-off runs started the top's last):
  both levels' views up to date, the command on each, and every own check. Sign-off reads the
  build folder that make gives it (`top_dir`, `tile_dir`), and the tile's views have a stamp.
  `make flat-timing` read top-r02's netlist against top-r03's SPEF in that run and failed on
  the annotation check; it takes the build folder's netlists since ed2ac77 and was run again.
- The top's final stage and hand-off views are built by `make top-views` (top-r03, and again
  for top-r03b).
- A full sign-off run of the top ends SIGNOFF OPEN (top-so13 on top-r03b, top-so15 on top-r04):
  every check passes or fails only on a row of the pending list. The top's `levels` check needs a passing run of
  the tile under `build/signoff` on the same GDS, so `make tile-signoff` runs before
  `make top-signoff` on a new build folder (top-so12 failed on `levels` alone without it).
- Top `lvs`: the top places the tile's tap type, so no n-well lacks a tap (top-so10). Top `drc`:
  the M8 straps as three 0.6 um lines keep the via stacks within M6.W.2 and V7.M7.EN.1
  (top-so09, top-so11 and top-so13, on the 144 of the die's 720 windows that the deck ran on).
  Every scan port is on a buffer (top-so09, top-so13).
- Core clock skew across both levels within 100 ps on top-r04 (74.2 ps at SS, 87.5 ps at FF), which
  top-r05 lost at FF (open below).
- Top IR drop within the 2%: 1.645% on VDD and 1.735% on VSS (top-so14), with M8 pairs every
  7.04 um, one pair just inside each tile edge and one straddling the tiles' middle feed row,
  and 2.0 um M9 every 10 um. Pairs every 3.334 um had closed over half of M6 over the tiles and
  overflowed global route (top-g13); these close about a quarter and route (top-g15, top-r04).
- Top capacitance (worst 13.8 fF against 23.04) and
  routing pass on top-r04 (top-so14) and top-r05 (top-so16); clock slew passed on top-r04 (56.0 ps at TT) and not on top-r05 (open below): the far flops share one clock buffer a group, and the
  repair at global route has a 25% margin.
- Top `drc` passes on top-r04 with the new M8 pairs (top-so14, on the 144 windows drawn).
- Shift mode of the top passes setup and removal: the shift constraints take the reset ports as
  asynchronous inputs, as the functional ones do, since in shift the scan enable deselects every
  D pin that a reset reaches (`doc/plan.rst`, Modes and scan).
- RC table fitted to OpenRCX and within 5% on M2-M5 in the tile (rc-c01, tile-r04, tile-r05).
- Bench of 12 runs, all passing; sign-off's lock, design, bench, coverage and mutants checks
  pass at both levels.

### Open

- `sce_top` is not signed off. The misses of top-r05 (top-so16 and the own checks), each in
  `signoff/pending` with its figure and cause (runs/top-r05.rst):
  - Hold -10.5 ps at FF on 99 endpoints, 91 of them drain registers into the requantizers' entry
    registers behind their clock gates. The global-route repair ended at +4.0 ps, under its 10 ps
    margin, and extraction took another 14.5 ps.
  - Clock slew 62.7 ps at TT against 60 on 13 pins of `g_wgt[1].u_wgt_reader`, beside `u_tile1`.
    The copy of that reader's gate is still clocked from a leaf buffer west of `u_tile0`.
  - RC table: C off on M4 and M5 at both levels (top-r05 0.879 and 0.897, tile-r06 1.056 and
    0.950). The top's M4 and M5 moved by 10% once the repeaters went in, and the tile's by 3% to
    4% between two routes on the same table, so no single M4 value serves both levels. One table
    per level is next.
  - Flat timing: setup -40.4 ps from `scan_in[7]` into `u_tile3`'s chain, where the top's timing
    with the tile's view gives +33.1 ps and counts the port's 250 ps from a register mean 35.5 ps
    earlier; skew across both levels 111.3 ps at FF (89.8 ps at SS).
- The trunk to the tiles routes round the signals: at global route the hops to `u_tile2` and
  `u_tile3` took 91 and 32 um of M7 beside their 107 um of M6. Routed first and alone on M6, with
  the tiles' delay chains balanced on an M6 estimate, it runs straight: routed and extracted, the
  flat skew is 92.4 ps at SS and 89.9 ps at FF and flat setup +10.9 ps, with hold at FF -8.8 ps
  and 3 pins over the slew limit (top-g19, runs/top-g19.rst). Its scripts are kept as
  `runs/top-g19.patch` against 691d1dc and are not in main's flow yet.
- top-r05's timing views (`build/top/views/sce_top_*.lib`) carry clock-tree path arcs of
  `core_clk` that do not fit its register arrivals: the longest at SS is 329.3 ps against
  registers from 512.6 ps, and at TT and FF the shortest exceeds the longest. top-r04's views
  were consistent (264.3 to 561.2 ps at SS). The cause is not found yet, so the integration
  notes tell the SoC to take the register arrivals of the clock reports instead.
- Hold buffers: 71% of top-r04's 3,347 come from skew between the top's own gated trees, 15 to
  18 ps nominal (runs/hold-buffers.rst); top-r05 has 4,290. Removing that skew in the tree is not
  done.
- The ECO stage on the routed database (`flow/top/eco.tcl`) repairs setup, hold and slew on
  extracted parasitics, but the detailed router, started in a session of its own on a routed
  database, either routes every net again (top-e01, top-e02) or, with only the changed nets'
  guides left, routes them into 944,431 violations (top-e03). The stage is out of the chain.
- `make handoff` ran on top-r05 and tile-r06 (build/handoff, 28 files with their SHA256SUMS, the
  cell lists and RC table among them); the views are those of a top that is not signed off.
- The clock-gate enable check runs in the project's Verilator bench (`tb/run_bench.sh`),
  whose ICG model carries it. Sign-off's bench uses its own cell models, where only the port
  checks in `sce_tb.sv` run.
- Mutant survivors, each listed in the signoff mutants report: the tile's clock-gate enable
  terms (`tile_ctrl.sv` busy counter), which change only when the clock runs;
  `tile_drain.sv` read enable of an idle macro, whose data is not selected;
  `wgt_reader.sv` position advance, which changes `wgt_last` only while `wgt_valid` is 0,
  when the tile ignores it.
- Four-state run: a removed reset on `tile_accum` `e3_valid` or the `tile_ctrl` busy counter
  is flushed by the 64-cycle clear before the check window and is not seen.
- The top's own logic is 45,756 cells against the plan's estimate of 16,000, under the
  limit of 48,000; `doc/plan.rst` states why.

## Running

The test command, which CI runs on every landing:

    make -j2 check

It runs the model's self-tests and the case check, the four-state reset run, and
`signoff --only lock,design,bench,coverage,mutants` at both levels, beside the tile's flow
through global placement with its CI checks and `signoff --early`, and the top's synthesis
with an early sign-off run on it.

Other targets: `make tile-views` (tile to GDS and views), `make top-views` (top to GDS and
views), `make -k signoff` (both levels, the command on each and the own checks; hours),
`make handoff` (hand-off views of both levels in `build/handoff`), `make rc-tile`, `make rc-top`,
`make rc-fit` (a new fit of each level's RC table from its routed database, written over
`flow/tech/rc_fit_tile.tcl` and `flow/tech/rc_fit_top.tcl`), `make vt-final`, `make flat-timing-tile`, `make scan-shift-tile`,
`make stage-margin-top`, and
`bash tb/run_bench.sh` (the twelve bench runs in Verilator). Never run `make -n` on a stage target: it runs the recursive stage
recipes and writes their stamps.

## Tools

The project needs the machine's `signoff` command (sign-off of every level, configured in
`signoff/`), OpenROAD with OpenROAD-flow-scripts and its asap7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (layout pictures and GDS) and
Python 3.11. Only SIGNOFF PASS from `signoff` is sign-off.

## Layout

| Path | Contents |
|---|---|
| `rtl/tile`, `rtl/top`, `rtl/lib` | RTL, one module per file; `rtl/lib` holds the macro, clock gate and synchronizer wrappers |
| `rtl/macros` | simulation models of the two macros |
| `tb/` | the top-level testbench, the four-state bench and simulation models of two kit cells |
| `model/` | reference model and case generator; `tests/cases/` holds its generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up with the fitted RC table, tile and top stages, own checks, CI targets |
| `scripts/` | floorplan check, four-state run, scan shift simulation, RC correlation, flat timing, per-stage endpoint slacks and margins, long nets at global route against extraction, hold buffers by class |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and run records |
