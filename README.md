# Bangka-SCE

Bangka-SCE is a run-length sparse INT8 convolution engine for a smart-camera SoC, built in
ASAP7 as a hardened tile `sce_tile` (placed four times, eight `fakeregfile_64x64` each) and a
top `sce_top` (six `fakeram_256x64`), 38 SRAM macros in all. It takes run-length coded
weights and activations on a 128-bit valid/ready stream at 800 MHz, multiplies every
nonzero activation of an input channel with every nonzero weight of that channel at up to
32 products per cycle on a 1.0 GHz core clock, and sends requantized INT8 results on a
second 128-bit stream. The specification is `doc/plan.rst` with `doc/interface.rst`; the
review findings and the test or run that covers each are in `doc/design_review.rst`.

![sce_top, 594.0 x 118.8 um, drawn from its merged GDS by flow/gds_image.py (run top-r09): the top's logic and RAM columns west, the four tiles east with their register files as blank columns; M2 to M5 filled, M6 and M7 as outlines, the M8/M9 grid left out](runs/top-r09.png)

## Status

Latest: `make signoff` from an empty build folder at 3462acb (runs/top-r09.rst) gave **SIGNOFF PASS for both levels**: tile-so18 on tile-r09 (28 checks) and top-so19 on top-r09 (29 checks, `levels`, `drc`, `lvs`, `ir` and the die-area goal among them; setup +31.2 ps at SS, hold +8.4 ps at FF). Two of the project's own checks fail on that build and keep their rows in `signoff/pending`: flat timing (hold -1.5 ps at FF into `u_tile1`, because the tile's views are nominal: `write_timing_model` leaves the OCV derates out) and the top's RC table (C off by up to 12% on M6 and 26% on M2's 17 nets, M7 not measurable). Commit f6d6a7f adds the tiles' own OCV at their clock pins to the top's SDC; a build of it from an empty folder is the release candidate. The figures in the table below are from earlier runs where they name them.

`sce_tile` is signed off. Its current run is tile-r07, built by `make tile-views` on the tile's own
RC table (rc-c03), and `make tile-signoff` on it (tile-so16, with `--record`) ends SIGNOFF PASS with
28 checks, the die-area goal among them: setup +68.6 ps at SS, hold +6.2 ps at FF
(runs/tile-r07.rst). Its RC table is within 5% on M2 to M5 (M5 at 1.047 is the closest).

`sce_top` is not signed off. Its current run is top-r06, built by make from the floorplan on
tile-r07's views with main's flow at 9cd216a: its own RC table, repeaters every 150 um, the tile
trunk routed first on M6, far clock sinks within 25 um of their leaf buffer, and the ECO stage in
the chain, which repairs on the routed database's extraction and routes every net again inside the
kept guides (runs/top-r06.rst, runs/top-e04.rst). Both routes ended with 0 violations. Its full
sign-off run (top-so17) passes hold at FF (+8.5 ps, against -10.5 ps on top-r05), setup (+52.9 ps
at SS) and the clock slew at TT (40.6 ps against 60), and 26 checks with `drc`, `lvs`, `ir`,
`routing`, `levels` and the die-area goal. It fails `electrical` on slew, which this run brought
in: copies of one leaf buffer for four far clock gates, fed from that buffer's input net, take the
net to 0.398 ns against 0.32 at SS (24 pins at SS and 54 at FF). The rerun with the list
brought up to date and `--record` is top-so18, which ends SIGNOFF OPEN with 28 checks passing and only `electrical` open. In the project's own checks the top's
RC table reads 1.054 on M5 and flat timing fails on skew (123.8 ps at SS) and hold (-4.9 ps at FF),
because the tree stage counts each tile's insertion from its view's arcs, about 30 ps short of
where flat timing puts the tiles' registers. Flat setup now passes (+24.3 ps, against -40.4 ps).
The RTL is frozen at commit 312cb5c
(`doc/plan.rst`, section RTL freeze and outline). Figures name the run in `runs/` (table
`runs/runs.csv`) or the sign-off run that made them; `runs/signoff.csv` holds the recorded sign-off
figures. Placement figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV, the macro
derates and the uncertainties in the SDC; they are not sign-off. Register-file and RAM timing and
power rest on typical-only macro views, derated, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the die-area goal | tile-so16 on tile-r07 (earlier tile-so09 to tile-so14) |
| Tile setup / hold | 1.0 GHz at SS, hold at FF | setup +68.6 ps at SS, hold +6.2 ps at FF | tile-so16 |
| Tile slew | Liberty limits at every corner | worst 0.272 ns at FF against 0.32 ns | tile-so09 |
| Tile utilization | 52% | 52.0% on the final database (sign-off figure) | tile-so16 |
| Tile static IR drop | 1.0% of the 3% | 0.744% | tile-so16 |
| Tile clock | part of the 100 ps across both levels | registers 278.4 to 307.6 ps at SS in the tile alone, flat skew 29.1 ps at SS and 24.7 ps at FF | tile-r07, `make flat-timing-tile` on tile-r07 |
| Stage margin | no endpoint that met its global-route margin fails after extraction; margins derived from the slack change between stages | tile 0 of 19,676 at 30 ps (tile-r07); top 0 of 45,843 at 85 ps (top-r06); margins 0/70/85 ps at the top and 50/30/30 ps in the tile, derived from top-r04 and tile-r04 (doc/plan.rst, Stage margins) | `make stage-margin-top` on top-r06; runs/stage-margins.rst |
| RC table against OpenRCX | within 5% on M2-M7 | one table per level (rc-c03); tile-r07 passes on M2-M5 (1.036, 1.011, 0.988, 1.047); top-r06 passes on M2-M4, M6 and M7 (1.005, 1.012, 1.037, 0.970, 0.971) and misses on M5 (1.054); R within 1% everywhere | `make rc-tile` on tile-r07, `make rc-top` on top-r06; runs/rc-c03.rst |
| Top, clock tree | 1.0 GHz at SS, hold at FF | setup +70.3 ps, hold +7.8 ps after repair, 3,932 hold buffers | top-r06 (tree stage) |
| Top, global route | 1.0 GHz at SS, hold at FF, no overflow | setup +66.4 ps, hold +0.7 ps, no overflow; skew across both levels 73.1 ps at SS, 76.2 ps at FF | top-r06 (global-route stage) |
| Top, routed and signed off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels, drc, lvs, ir, electrical, the die-area goal among them): setup +31.2 ps at SS, hold +8.4 ps at FF, 0 electrical violations, 0 router and 0 DRC violations, power 311.2 mW, IR 1.735% | top-so19 on top-r09 (3462acb); earlier top-so18 (SIGNOFF OPEN, slew) on top-r06 |
| Core clock skew across both levels | 100 ps | 95.5 ps at SS and 85.8 ps at FF, flat on both netlists and SPEFs (flat hold -1.5 ps at FF into `u_tile1`, see Open) | `make flat-timing` on top-r09 |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 (workload), 94.52 lowest run, 98.07 on one-beat groups (floor 95) | signoff bench, tile-so09 |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,350 placed | tile-so09 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,756 logic cells (48,720 in all) | top-s07, top-so09 |
| SLVT share | at most 28% | tile 13.2% of 23,335 cells, top 5.4% of 59,409 cells, both on the final databases | `make vt-final` on tile-r07 and top-r06 |
| Top channels | at most 12 um | 11.568 um | top-p12 |
| Outline | 5:1 strip | top 594.0 x 118.8 um, tile 96.282 x 114.480 um | top-p12, tile-so09 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | tile-so12, top-so13 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30 and 17/20, top 28/30 and 19/20 | tile-so12, top-so13 |
| Scan | every register but the reset synchronizers | tile: 2 chains of 2,286 and 2,285 flops shift on the routed netlist, and the self-test fails a cut chain; top: all 11 chains (4,646, 4,645 and 1,585 flops of its own, and the tiles' 8) shift on the final netlist, and the self-test fails the chain with an open scan input and the tile chain with a tied one | `make scan-shift-tile`, `make scan-shift-top` on top-r03 to top-r06 |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` |
| Static IR drop, top | 2.0% of the 3% | 1.645% VDD and 1.735% VSS, both at `u_tile3` (311.6 mW) | top-so17 |

### Closed

- The top's hold at FF, by the ECO stage now in the chain: it repairs on the routed database's own
  extraction and then routes every net again inside the guides that global route kept for the nets
  it left alone, since the detailed router has no incremental mode (runs/top-e04.rst). On
  top-r06, hold went from -24.4 ps as routed to +8.5 ps at FF (top-so17), and on a copy of top-r05
  from -10.5 to +3.5 ps (top-e04).
- The top's clock slew at TT: far flops move to a nearer leaf or get their own buffer beyond 25 um
  of their leaf buffer (50 um before), which took the worst clock pin from 62.7 to 40.6 ps at TT
  (top-so17).
- Flat setup across both levels: +24.3 ps at SS on top-r06 with the tile trunk routed first on
  M6 and the tiles balanced on an M6 estimate (top-g19's scripts, now in the flow), against
  -40.4 ps on top-r05.
- The tile's RC table: each level now has its own (rc-c03), and tile-r07 is within 5% on M2-M5.
- The top's setup and slew: setup +23.9 ps at SS and no pin over the 320 ps limit on top-r05
  (top-so16), against -41.5 ps and 82 pins on top-r04, from the fitted RC table and BUFx6f
  repeaters every 145 um (runs/top-r05.rst). The stage-margin check passes (0 of 45,847 endpoints
  that met 85 ps at global route fail after extraction).
- The tile's register spread: one flop that the tree builder left on a clock gates' leaf net is
  moved to a register leaf (tile-r06, 23.3 ps at SS against 90.1 ps on tile-r05).
- SLVT share on both final databases: tile 13.2%, top 5.4% (`make vt-final` on tile-r07 and top-r06).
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
  top-r05 lost at FF and top-r06 at SS (open below).
- Top IR drop within the 2%: 1.645% on VDD and 1.735% on VSS (top-so14), with M8 pairs every
  7.04 um, one pair just inside each tile edge and one straddling the tiles' middle feed row,
  and 2.0 um M9 every 10 um. Pairs every 3.334 um had closed over half of M6 over the tiles and
  overflowed global route (top-g13); these close about a quarter and route (top-g15, top-r04).
- Top capacitance (worst 13.8 fF against 23.04) and
  routing pass on top-r04 (top-so14) and top-r05 (top-so16); clock slew passed on top-r04 (56.0 ps at TT), not on top-r05, and again on top-r06 (40.6 ps):
  the far flops share one clock buffer a group, and the repair at global route has a 25% margin.
- Top `drc` passes on top-r04 with the new M8 pairs (top-so14, on the 144 windows drawn).
- Shift mode of the top passes setup and removal: the shift constraints take the reset ports as
  asynchronous inputs, as the functional ones do, since in shift the scan enable deselects every
  D pin that a reset reaches (`doc/plan.rst`, Modes and scan).
- RC table fitted to OpenRCX and within 5% on M2-M5 in the tile (rc-c01, tile-r04, tile-r05).
- Bench of 12 runs, all passing; sign-off's lock, design, bench, coverage and mutants checks
  pass at both levels.

### Open

- `sce_top` is not signed off. The misses of top-r06 (top-so17, top-so18 and the own checks), each
  in `signoff/pending` with its figure and cause (runs/top-r06.rst):
  - Slew over 0.32 ns on 24 pins at SS and 54 at FF (0.398 ns at `clkbuf_far_gate_2/A`). The tree
    stage puts a copy of a far clock gate's leaf buffer beside the gate, fed by that buffer's input
    net, which no later repair may touch. Four such BUFx16f copies on one already slow net take it
    over the limit. Placed beside the leaf buffer instead, they left the slew as it was (top-t04),
    so the next try gives them the smallest tree buffer or a feed one level up. The scan enable of
    `g_wgt[1].u_wgt_reader`'s window registers reads 0.356 ns.
  - RC table: M5 of the top reads 1.054 on top-r06 against the top's table fitted on top-r05. A
    fit is exact on its own route and moved by up to 5.4% on the next one, so the next fit takes
    each level's two latest routes.
  - Flat timing: skew across both levels 123.8 ps at SS (100.0 ps at FF) and hold -4.9 ps at FF
    into `u_tile0/rst_n_q`. The tree stage balances the tiles by the mean of their view's
    clock-tree arcs (205.0 ps at SS, 123.7 ps at FF), while flat timing puts the tiles' registers
    217 to 245 ps and 145 to 169 ps after their pins, so the tiles come about 30 ps late. Taking
    the tile's insertion from its own register arrivals is the next change.
- top-r06's timing views (`build/top/views/sce_top_*.lib`) carry consistent rising clock-tree
  path arcs of `core_clk` (400.0 to 505.7 ps at SS, 236.8 to 340.3 ps at FF), but the falling
  arcs at SS still put the longest (295.8 ps) below the shortest (417.4 ps). top-r05's were out
  on rising arcs too. The integration notes tell the SoC to take the register arrivals of the
  clock reports.
- Hold buffers: 71% of top-r04's 3,347 come from skew between the top's own gated trees, 15 to
  18 ps nominal (runs/hold-buffers.rst); top-r06 has 3,932 at the tree stage and 221 more at global
  route. Removing that skew in the tree is not done.
- The ECO stage routes every net again (about an hour on ten threads), because the detailed router
  has no incremental mode. Only the changed nets get new guides (467 on top-r06).
- `make handoff` ran on top-r06 and tile-r07 (build/handoff, 30 files with their
  SHA256SUMS, the cell lists and both levels' RC tables among them); the views are those of a top
  that is not signed off.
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
