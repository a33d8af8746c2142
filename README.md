# Bangka-SCE

Bangka-SCE is a run-length sparse INT8 convolution engine for a smart-camera SoC, built in
ASAP7 as a hardened tile `sce_tile` (placed four times, eight `fakeregfile_64x64` each) and a
top `sce_top` (six `fakeram_256x64`), 38 SRAM macros in all. It takes run-length coded
weights and activations on a 128-bit valid/ready stream at 800 MHz, multiplies every
nonzero activation of an input channel with every nonzero weight of that channel at up to
32 products per cycle on a 1.0 GHz core clock, and sends requantized INT8 results on a
second 128-bit stream. The specification is `doc/plan.rst` with `doc/interface.rst`; the
review findings and the test or run that covers each are in `doc/design_review.rst`.

![sce_top, 594.0 x 118.8 um, drawn from its merged GDS by flow/gds_image.py (run top-r10, release 1.0): the top's logic and RAM columns west, the four tiles east with their register files as blank columns; M2 to M5 filled, M6 and M7 as outlines, the M8/M9 grid left out](runs/top-r10.png)

## Status

**Release 1.0** is the commit tagged `v1.0` (a8ff54e). Its build is `make signoff` from an empty build
folder in a new clone of commit f6d6a7f (runs/release-1.0.rst), which gives **SIGNOFF PASS for
`sce_tile` and `sce_top`** (tile-so20 on tile-r10, top-so20 on top-r10). The project's own checks
on that build pass, except the top's RC table, which stays open in `signoff/pending` (see Open).
The tagged commit adds this record, the documents and the recorded sign-off figures to f6d6a7f,
and every stage of both levels is up to date on it, so the build's inputs are the same; the
`--release` runs of both levels pass on it. Every figure in the table below is from that build
unless the row names another run.

The RTL is frozen at commit 312cb5c (`doc/plan.rst`, section RTL freeze and outline). Register-file
and RAM timing and power rest on typical-only macro views, derated, and are estimates. Figures name
the run in `runs/` (table `runs/runs.csv`) or the sign-off run that made them; `runs/signoff.csv`
holds the figures that sign-off records and compares.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the die-area goal among them | tile-so20 on tile-r10 |
| Tile setup / hold | 1.0 GHz at SS, hold at FF | setup +68.6 ps at SS, hold +6.2 ps at FF | tile-so20 |
| Tile utilization | 52% | 52.0% of the core on the final database | tile-so20 |
| Tile static IR drop | 1.0% of the 3% | 0.744% | tile-so20 |
| Tile clock | part of the 100 ps across both levels | skew 29.1 ps, clock slew 18.9 ps, latency 288.7 ps at SS | tile-so20 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels, drc, lvs, ir, electrical, equivalence, crossings and the die-area goal among them), 0 router and 0 DRC violations | top-so20 on top-r10 |
| Top setup / hold | 1.0 GHz at SS, hold at FF in both modes | setup +36.6 ps at SS, hold +8.2 ps at FF in func and in shift, no pin over the slew or capacitance limits (worst 0.268 ns against 0.32) | top-so20 |
| Top static IR drop | 2.0% of the 3% | 1.645% on VDD and 1.735% on VSS, both at `u_tile3` | top-so20 |
| Power at the workload | estimate from the macros' typical views | tile 66.7 mW, top 311.2 mW (301.8 mW of it in the tiles and RAMs) | tile-so20, top-so20 |
| Core clock skew across both levels | 100 ps | 74.7 ps at SS and 69.9 ps at FF, flat on both netlists and SPEFs; flat setup +36.6 ps at SS, flat hold +8.2 ps at FF | `make flat-timing` on top-r10 |
| Stage margin | 0 endpoints that met the global-route margin fail after extraction | top 0 of 45,848 at 85 ps; tile 0 of 19,676 at 30 ps | `make stage-margin-top`, the tile's final stage, on top-r10 and tile-r10 |
| RC table against OpenRCX | within 5% on M2-M7 at both levels | tile passes on M2-M5 (C 1.036, 1.011, 0.988, 1.047); top passes on M4 (0.980) and M7 (0.955) and misses on M2 (1.227, 16 nets), M3 (0.936), M5 (0.922) and M6 (0.881); R within 0.7% everywhere | `make rc-tile`, `make rc-top` on tile-r10 and top-r10 |
| SLVT share | at most 28% | tile 13.2% of 23,335 cells, top 5.5% of 59,221 cells, on the final databases | `make vt-final` on tile-r10 and top-r10 |
| Top channels | at most 12 um | 11.792 um at most (RAM columns), 11.718 um east of `u_tile3` | `build/top/reports/channels.rpt`, top-r10 |
| Outline | 5:1 strip, die-area goals | top 594.0 x 118.8 um (70,567.2 um2), tile 96.282 x 114.480 um (11,022.4 um2) | top-so20, tile-so20 |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 on the workload, 94.52 on the slowest run | tile-so20, top-so20 |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,335 placed | tile-so20 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,756 logic cells (48,720 at synthesis), 59,221 placed | top-so20 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | tile-so20, top-so20 |
| Mutants | 26 of 30, 14 of 20 in control | tile 100% and 85% in control, top 93.3% and 95.0% in control | tile-so20, top-so20 |
| Scan | every register but the reset synchronizers | all 11 chains shift on the final netlist (4,646, 4,645 and 1,585 flops of the top's own and the tiles' 2,286 and 2,285 each); the self-tests fail the cut chains | `make scan-shift-top`, `make scan-shift-tile` on top-r10 and tile-r10 |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` in the same build |

### Closed

- `sce_top` signed off: top-so19 on top-r09 was the first SIGNOFF PASS of the top (29 checks), and
  top-so20 on top-r10 is the release's. The slew misses of top-r06 are gone since top-r07 put a
  repeater on every clock tree net longer than 150 um and ran the long nets with resistance-aware
  layer assignment (0 electrical violations in the final reports of top-r07 to top-r10).
- Flat timing across both levels passes on top-r10: skew 74.7 ps at SS and 69.9 ps at FF, setup
  +36.6 ps, hold +8.2 ps. The tile's views had been written without their SPEF until tile-r07
  (runs/top-r07.rst), and they carry no OCV, which the top's SDCs now add at the tiles' clock
  pins (runs/top-r09.rst).
- The stage-margin check passes at both levels on the release build, and SLVT stays at 13.2%
  (tile) and 5.5% (top).
- Release 1.0: `make signoff` from an empty build folder, the `--release` runs and `make handoff`
  on its databases (runs/release-1.0.rst).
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
- Top `lvs`: the top places the tile's tap type, so no n-well lacks a tap (top-so10). Top `drc`:
  the M8 straps as three 0.6 um lines keep the via stacks within M6.W.2 and V7.M7.EN.1
  (top-so09, top-so11 and top-so13, on the 144 of the die's 720 windows that the deck ran on).
  Every scan port is on a buffer (top-so09, top-so13).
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

- The top's RC table (`rc_correlation` in `signoff/pending`). On top-r10 the table's C reads
  1.227 of OpenRCX on M2 (16 nets, 294 um), 0.936 on M3, 0.922 on M5 and 0.881 on M6, and passes
  on M4 (0.980) and M7 (0.955); R lies within 0.7% on every layer. Since top-r07 the global
  router's resistance-aware layer assignment runs the long nets on M6 in bundles (642 nets and
  64.2 mm against 340 nets and 21.0 mm on top-r06), which the table fitted on top-r05 and top-r06
  (rc-c04) does not describe. Three tables have missed at the top so far: one shared by both levels
  (rc-c02, top-r05 off on M4 and M5), one fitted on the level's last route (rc-c03, top-r06 off on
  M5 at 1.054) and the mean of two routes (rc-c04, top-r09 and top-r10 as above). The fit of
  top-r10 is the first to measure all six layers (`runs/rc-c05/top-r10.csv`). A build on it
  (top-t07) kept setup and hold at global route but raised the skew across both levels from 57.4
  to 83.8 ps there, because the tile trunk runs on M6, so the trunk's balance must follow the new
  table before it is committed (runs/top-t07.rst). The tile's table passes.
- Hold buffers: the top's clock-tree stage inserts 4,186 (top-r10; 3,897 on top-r09), and on
  top-r09 2,559 of them serve endpoints that would meet the margin with no nominal skew
  (runs/top-r09.rst). They sit between the top's own gated trees, one after another in the
  settings pipeline of `u_pkt_decoder` and `u_sce_ctrl` and on the scan links of the same
  branches. The leaf balance steps by one delay buffer (15 ps at SS) and leaves the groups above
  its target. Hold passes in both modes, so they cost area and power only. A finer balance is not
  done.
- The tile's Liberty views are nominal, because `write_timing_model` leaves the OCV derates out.
  The top's SDCs add the tile's own OCV at the tiles' clock pins, derived from the views (hold
  8 + 13 ps, setup 30 + 24 ps), which closed flat hold (from -1.5 ps on top-r09 to +8.2 ps on
  top-r10). A user of the views at another level needs the same terms.
- The ECO stage routes every net again (about 40 minutes on twelve threads), because the detailed
  router has no incremental mode. Only the changed nets get new guides (453 on top-r10).
- The clock-gate enable check runs in the project's Verilator bench (`tb/run_bench.sh`), whose
  ICG model carries it. Sign-off's bench uses its own cell models, where only the port checks in
  `sce_tb.sv` run.
- Mutant survivors, each listed in the sign-off mutants report: the tile's clock-gate enable
  terms (`tile_ctrl.sv` busy counter), which change only when the clock runs;
  `tile_drain.sv` read enable of an idle macro, whose data is not selected;
  `wgt_reader.sv` position advance, which changes `wgt_last` only while `wgt_valid` is 0,
  when the tile ignores it.
- Four-state run: a removed reset on `tile_accum` `e3_valid` or the `tile_ctrl` busy counter
  is flushed by the 64-cycle clear before the check window and is not seen.
- The top's own logic is 45,756 cells against the plan's estimate of 16,000, under the
  limit of 48,000; `doc/plan.rst` states why.
- The DRC deck draws only part of the top's die (see the integration notes, section Open
  items), and the memories' layouts are empty, so neither DRC nor LVS covers their contents.

## Hand-off views

`make handoff` copies the final views of both levels and the technology set-up into
`build/handoff` and writes `SHA256SUMS` over them. Release 1.0's 30 files come from the release
build of commit f6d6a7f (top-r10, tile-r10), and their checksums are in
`runs/release-1.0/SHA256SUMS`, written by that target. The integration notes (`doc/integration.rst`)
describe each file.

| Folder | Files |
|---|---|
| `sce_top/` | `final.gds` (merged, with the tiles' GDS), `sce_top.lef`, `sce_top.v`, `sce_top_{slow,typical,fast}.lib`, `sce_top_{slow,typical,fast}.spef`, `sce_top_{func,shift}.sdc` |
| `sce_tile/` | the same set for the tile, which the top's netlist and GDS need |
| `tech/` | `dont_use.txt`, `cts_buffers.txt`, `hold_cells.txt`, `vt.tcl`, `layer_rc_{tile,top}.tcl` and `.csv` (the RC tables) |

## Running

The test command, which CI runs on every landing:

    make -j2 check

It runs the model's self-tests and the case check, the four-state reset run, and
`signoff --only lock,design,bench,coverage,mutants` at both levels, beside the tile's flow
through global placement with its CI checks and `signoff --early`, and the top's synthesis
with an early sign-off run on it.

Other targets: `make tile-views` (tile to GDS and views), `make top-views` (top to GDS and
views), `make -k signoff` (both levels, the command on each and the own checks; hours),
`make handoff` (hand-off views of both levels in `build/handoff`), `make gds-images` (pictures of both levels from their merged GDS), `make rc-tile`, `make rc-top`,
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
