# Bangka-SCE

Bangka-SCE is a run-length sparse INT8 convolution engine for a smart-camera SoC, built in
ASAP7 as a hardened tile `sce_tile` (placed four times, eight `fakeregfile_64x64` each) and a
top `sce_top` (six `fakeram_256x64`), 38 SRAM macros in all. It takes run-length coded
weights and activations on a 128-bit valid/ready stream at 800 MHz, multiplies every
nonzero activation of an input channel with every nonzero weight of that channel at up to
32 products per cycle on a 1.0 GHz core clock, and sends requantized INT8 results on a
second 128-bit stream. The specification is `doc/plan.rst` with `doc/interface.rst`; the
review findings and the test or run that covers each are in `doc/design_review.rst`.

![Routed tile, 96.3 x 114.5 um: eight register files east, logic west and in the middle band (run tile-r03)](runs/tile-r03.png)

## Status

The RTL is frozen at commit 312cb5c (`doc/plan.rst`, section RTL freeze and outline). Figures name the run in `runs/`
(table `runs/runs.csv`) or the sign-off run that made them; `runs/signoff.csv` holds the
recorded sign-off figures. Placement figures are at SS with ideal clocks, scan flops, clock
gates, 5% OCV, the macro derates and the uncertainties in the SDC; they are not sign-off.
Register-file and RAM timing and power rest on typical-only macro views, derated, and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes but one electrical item, where 10 pins of one net reach 0.3309 ns of slew at FF against 0.32 ns (in `signoff/pending`) | tile-so07 |
| Tile setup / hold | 1.0 GHz at SS, hold at FF | setup +38.4 ps at SS, hold +10.9 ps at FF | tile-so07 |
| Tile utilization | 52% | 52.0% on the final database (sign-off figure) | tile-r03 |
| Tile static IR drop | 1.0% of the 3% | 0.74% VDD, 0.72% VSS | tile-so07 |
| Tile clock | part of the 100 ps across both levels | registers 276.3 to 299.1 ps at SS (flat, tile alone), skew 22.8 ps, port skew 13.8 ps | tile-so07, `make flat-timing-tile` |
| Stage margin | no endpoint that met 30 ps at global route fails after extraction | 0 of 19,676 | tile-r03 |
| RC table against OpenRCX | within 5% on M2-M7 | M2-M5 within 4.4% (R 0.991-1.012, C 0.974-1.044); M6, M7 not measured | rc-c01 |
| Top, placed | 1.0 GHz at SS | core +85.6 ps, NoC +352.7 ps, on the routed tile's views | top-p12 |
| Top, clock tree | 1.0 GHz at SS, hold at FF | setup +8.0 ps at SS; hold -49.9 ps at FF left for the global-route stage, 12,414 hold buffers | top-c01 |
| Top, routed and signed off | SIGNOFF PASS | not reached in this commit (see Open) | |
| Core clock skew across both levels | 100 ps | not measured flat yet; at the tree stage the top's registers spread over 83.4 ps and the tiles' registers sit 12.9 ps before the top's mean | top-c01 |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 (workload), 94.52 lowest run, 98.07 on one-beat groups (floor 95) | signoff bench, tile-so07 |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,349 placed | tile-s05, tile-so07 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,756 logic cells (48,720 in all) | top-s07 |
| SLVT share | at most 28% | tile 13.1% on the final database, top 10.1% at synthesis | tile-r03, top-s07 |
| Top channels | at most 12 um | 11.568 um | top-p12 |
| Outline | 5:1 strip | top 594.0 x 118.8 um, tile 96.282 x 114.480 um | top-p12, tile-r03 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | tile-so07, signoff coverage at 312cb5c |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30 and 17/20, top 28/30 and 19/20 | tile-so07, signoff mutants at 312cb5c |
| Scan | every register but the reset synchronizers | tile: 2 chains of 2,286 and 2,285 flops, shift passes on the routed netlist, and the self-test fails a cut chain (tile-r03); top: 11 chains stitched, shift not run on the top | `scripts/scan_shift.py` |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` |
| Static IR drop, top | 2.0% of the 3% | not measured yet | |

### Closed

- The tile's outline: 52.0% utilization on the final database (tile-r03), from the growth
  measured on tile-r01.
- The second plan review's six cases, each with a directed case or assertion in the bench
  (`doc/design_review.rst` R12 and R13 for the two that held): the reset chain of six
  synchronizers (ports close on a `noc_clk` edge before any logic is reset, clock-gate
  enables see resets only on their clock's edge), `in_first` with discarding after reset, a
  staged configuration that a NoC reset cannot half-write, and a fix for a decoder hang found
  on the way (a configuration resent after a NoC reset waited for ever).
- RTL frozen at 312cb5c, with the outline derived in `doc/plan.rst` (section RTL freeze and
  outline). Coverage runs in CI.
- RC table fitted to OpenRCX and within 5% on M2-M5 (rc-c01); the tile rebuilt on it.
- Bench of 12 runs, all passing; sign-off's lock, design, bench, coverage and mutants checks
  pass at both levels.
- `make signoff` (both levels to GDS and views, the command on each, the own checks) and
  `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC of both levels) are written.

### Open

- `sce_tile` is SIGNOFF OPEN (tile-so07): every check passes but `electrical`, where ten
  loads of one net (`net966`, a BUFx10 of fanout 55) reach 0.3309 ns of slew at FF against
  0.32 ns. The flow's own timing sees no violation on the same parasitics. A fanout ECO on
  the routed database split the net and made sign-off's figure worse (0.4227 ns at SS on 69
  pins), so it was taken out; runs/tile-r03.rst has the figures. The tile signed off with
  SIGNOFF PASS on the platform's RC table and a smaller outline (tile-so03, last landing).
- The top is not routed in this commit. Its flow runs from synthesis through the clock tree
  on the frozen RTL (top-c01: setup +8.0 ps after repair, hold -49.9 ps left with 12,414
  hold buffers). The first global route of the top with a tree (top-g04, earlier RTL) had
  no overflow, but repair spread the tree's delay chains and resized its buffers, and setup
  fell to -577 ps; the record gives the fixes for the next run (clock cells and nets
  untouchable after the tree, delay chains placed legally, less spread at the top's
  leaves). The same stage on the frozen RTL, after top-c01, had not finished when this
  commit was made, with none of those fixes in, and its result is not recorded. Detailed
  routing, GDS, views and the top's full `signoff` run have not been reached. So nothing is signed off at the top, and
  `signoff/pending` lists the project's own checks that need the routed top: RC on M6 and
  M7, flat timing, core clock skew measured flat, the top's scan shift, the top's IR drop.
- `make signoff` and `make handoff` have not been run end to end; their top half waits for
  the top's route.
- The bench does not check that `out_valid` is 1 when the drain resets of the `resets` case
  strike; only the log shows it.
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
`make handoff` (hand-off views of both levels in `build/handoff`), `make rc-tile`,
`make flat-timing-tile`, `make scan-shift-tile`, and `bash tb/run_bench.sh` (the twelve
bench runs in Verilator). Never run `make -n` on a stage target: it runs the recursive stage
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
| `scripts/` | floorplan check, four-state run, scan shift simulation, RC correlation, flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and run records |
