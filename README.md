# Bangka-SCE

Bangka-SCE is a run-length sparse INT8 convolution engine for a smart-camera SoC, built in
ASAP7 as a hardened tile `sce_tile` (placed four times, eight `fakeregfile_64x64` each) and a
top `sce_top` (six `fakeram_256x64`), 38 SRAM macros in all. It takes run-length coded
weights and activations on a 128-bit valid/ready stream at 800 MHz, multiplies every
nonzero activation of an input channel with every nonzero weight of that channel at up to
32 products per cycle on a 1.0 GHz core clock, and sends requantized INT8 results on a
second 128-bit stream. The specification is `doc/plan.rst` with `doc/interface.rst`; the
review findings and the test or run that covers each are in `doc/design_review.rst`.

![sce_top, 594.0 x 118.8 um, drawn from its merged GDS by flow/gds_image.py (run top-r18, main's layout): the top's logic and RAM columns west, the four tiles east with their register files as blank columns; M2 to M5 filled, M6 and M7 as outlines, the M8/M9 grid left out](runs/top-r18.png)

## Status

**Main's layout is signed off.** top-r18, the run of main's RTL (commit d9d87b2, with the weight
reader's arbitration counted in cycles), has SIGNOFF PASS for `sce_tile` (tile-so29) and for
`sce_top` (top-so31), and every own check passes but the top's RC table (see Open). top-r18 is
top-r16's build taken through the hold trim stage (`flow/top/hold_trim.tcl`, commit 646e4c4): on
top-r16 the ECO's second route had moved a clock leaf wire, and two scan links missed hold by
4.2 ps at FF (top-so28). The trim swapped four launching registers from LVT to RVT, which changes
no wire, and hold is +5.2 ps at FF (runs/top-r18.rst). top-r16 was one `make signoff` from a build
folder that held only the tile's and the technology's stages, up to date by content; top-r18's make
ran from the trim on, in a copy of that build. `make signoff` from an empty build folder at
6a89a41 (top-r19) gave the same databases byte for byte and SIGNOFF PASS at both levels (tile-so30,
top-so32). Every figure in the table below is from top-r18 unless the row names another run.

The layout before it, top-r15 (tile-so25, top-so26 and the `--release` runs tile-so26 and
top-so27; runs/top-r15.rst), is on the RTL of commit f0bbee2, which counts the work waiting for a
tile in windows. No hand-off has been made from either build.

**Release 1.1** is the last tagged release: the commit tagged `v1.1` (b766765), whose build is
`make signoff` from an empty build folder at commit 542cec3 with SIGNOFF PASS at both levels
(tile-so23 on tile-r11, top-so23 on top-r11; runs/release-1.1.rst) and passing `--release` runs.
Release 1.0 (tag `v1.0`, top-r10) is recorded in runs/release-1.0.rst.

Main differs from release 1.1 in three places. The top's RTL arbitrates each tile's weight macro
between the decoder's writes and the weight reader's reads (commits f0bbee2 and d9d87b2;
`doc/interface.rst`, Where requests meet), which takes groups of two to six beats in one heavy tile
from 81.4-94.3% of MaxI x MaxW to 99.8-99.9%, and two-beat groups to 99.2% of the weight macro's
port bound, in the bench. The top's tree stage adds useful skew on the settings
pipeline's register copies and orders scan groups by clock arrival (`flow/top/leaf_trim.tcl`,
`flow/top/scan_reorder.tcl`; `doc/plan.rst`, section Hold and useful skew). The ECO stage splits a
clock leaf net whose registers see more than 45 ps of clock slew on the routed extraction
(`flow/top/eco.tcl`; `doc/flow.rst`): top-r14, the same build before it, failed sign-off on a clock
slew of 68.1 ps at TT against 60 on one leaf of a weight reader's gated clock (its drc was stopped
unfinished; runs/top-r14.rst), and top-r15 reads 30.4 ps. Against release 1.1 the top's setup margin fell from
+51.0 to +15.1 ps, and its synthesized cells rose from 48,720 to 49,807.

The RTL is frozen at commit d9d87b2 (`doc/plan.rst`, section RTL freeze and outline). Register-file
and RAM timing and power rest on typical-only macro views, derated, and are estimates. Figures name
the run in `runs/` (table `runs/runs.csv`) or the sign-off run that made them; `runs/signoff.csv`
holds the figures that sign-off records and compares.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the die-area goal among them | tile-so29 in top-r18's build (tile stages of tile-r11 by content) |
| Tile setup / hold | 1.0 GHz at SS, hold at FF | setup +68.6 ps at SS, hold +6.2 ps at FF | tile-so29 |
| Tile utilization | 52% | 52.0% of the core on the final database | tile-so29 |
| Tile static IR drop | 1.0% of the 3% | 0.744% | tile-so29 |
| Tile clock | part of the 100 ps across both levels | skew 29.1 ps, clock slew 18.9 ps, latency 288.7 ps at SS | tile-so29 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels, drc, lvs, ir, electrical, clocks, equivalence, crossings and the die-area goal among them), 0 router and 0 DRC violations | top-so31 on top-r18 |
| Top setup / hold | 1.0 GHz at SS, hold at FF in both modes | setup +15.1 ps at SS; hold +5.2 ps at FF in func and in shift (top-r16 before the trim: -4.2 ps on 2 endpoints); worst register clock slew 41.0 ps at TT against 60; no pin over the slew or capacitance limits | top-so31 |
| Top static IR drop | 2.0% of the 3% | 1.735% at most | top-so31 |
| Power at the workload | estimate from the macros' typical views | tile 66.7 mW, top 311.6 mW (301.8 mW of it in the tiles and RAMs) | tile-so29, top-so31 |
| Core clock skew across both levels | 100 ps | 68.7 ps at SS and 53.8 ps at FF, flat on both netlists and SPEFs; flat setup +15.1 ps at SS; flat hold +5.2 ps at FF | `make flat-timing` on top-r18 |
| Stage margin | 0 endpoints that met the global-route margin fail after extraction | top 0 of 45,960 at 85 ps; tile 0 of 19,676 at 30 ps | `make stage-margin-top`, the tile's final stage, on top-r18 and its tile |
| RC table against OpenRCX | within 5% on M2-M7 at both levels | tile passes on M2-M5 (C 1.036, 1.011, 0.988, 1.047); top passes on M3 (0.996), M4 (0.988), M5 (1.001) and M6 (0.977), and M2 (9 nets) and M7 (3 nets) have too few single-layer nets to be measured; R within 0.2% | `make rc-tile`, `make rc-top` on top-r18 and its tile |
| SLVT share | at most 28% | tile 13.2% of 23,335 cells, top 6.0% of 60,181 cells, on the final databases | `make vt-final` on top-r18 and its tile |
| Top channels | at most 12 um | 11.792 um at most (RAM columns), 11.718 um east of `u_tile3` | `build/top/reports/channels.rpt`, top-r18 (top-r16's placement) |
| Outline | 5:1 strip, die-area goals | top 594.0 x 118.8 um (70,567.2 um2), tile 96.282 x 114.480 um (11,022.4 um2) | top-so31, tile-so29 |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 on the workload run, the figure that the goal reads; each throughput case meets its own requirement: `k1` 98.69, `short_groups` 102.45, the four stripes of `heavy_groups` 99.82, 99.93, 99.94 and 99.94% (each at least 90), `two_beat_groups` 6,070 active cycles (at most 6,693, 90% of its bound of 6,024), `loaded_tiles` 7,212 (at most 7,272, release 1.1's RTL), `single_groups` 99.86% (at least 95), `one_beat_load` 5,170 (at most its bound of 5,251) and `last_group_load` 21,430 and 13,452 (at most release 1.1's 21,430 and 13,458); the lowest run figure is `single_groups`' 92.46 | `tb/run_bench.sh` on d9d87b2; the same figures in top-so31's bench |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,335 placed | tile-so29 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 46,753 logic cells (49,807 at synthesis), 60,181 placed | top-so31 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.5% / 99.1% | tile-so29, top-so31 |
| Mutants | 26 of 30, 14 of 20 in control | tile 100% and 85% in control, top 93.3% and 95.0% in control | tile-so29, top-so31 |
| Scan | every register but the reset synchronizers | all 11 chains shift on the final netlist (4,660, 4,660 and 1,585 flops of the top's own and the tiles' 2,286 and 2,285 each); the self-tests fail the cut chains | `make scan-shift-top`, `make scan-shift-tile` on top-r18 and its tile |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` in the same build |

### Closed

- Main's build from an empty build folder (top-r19, `make -k -j3 signoff SIGNOFF_ARGS=--record
  NUM_CORES=12` at 6a89a41): the tile's views and netlist, and the top's routed, ECO, trimmed and
  final databases, came out byte for byte as top-r18's and top-r16's; the tile signs off
  (tile-so30), and so does the top (top-so32, SIGNOFF PASS, 29 checks) (runs/top-r19.rst). The stages took 3 h 15 min to the top's views.
- Weight macro arbitration in cycles (RTL d9d87b2): the reader asks for the port ahead of the
  decoder while at most 12 cycles of work wait for the tile, and counts the next group of a
  channel at its own beats. The new bench parts fail on f0bbee2 and pass on d9d87b2:
  `two_beat_groups` 6,855 and then 6,070 active cycles (at most 6,693), `last_group_load` 21,514
  and 13,494 and then 21,430 and 13,452 (at most release 1.1's 21,430 and 13,458). No other stripe
  of the bench takes more cycles (runs/top-r16.rst). The interface's Cost model states the weight
  macro's port bound for every group length.
- Main's layout, top-r18 on d9d87b2's RTL: SIGNOFF PASS at both levels (top-so31, tile-so29). The
  top's hold miss of top-r16 (-4.2 ps at FF on two scan links in
  `g_wgt[2].u_wgt_reader.g_entry[2]`, top-so28) came from the ECO's second route, which had moved
  the capture side's clock leaf wire (16.8 fF on the ECO's extraction, 22.4 fF on the final one).
  The hold trim stage after the ECO (`flow/top/hold_trim.tcl`, `flow/top/hold_trim_apply.tcl`)
  reads the routed database's extraction and swaps the launching cells of each hold path under
  5 ps to a slower flavour, which changes no wire: four registers went from LVT to RVT, hold is
  +5.2 ps and setup stays +15.1 ps (runs/top-r18.rst). Its first form wrote the database after
  extraction, which drops the router's patches, and failed `routing` and `lvs` (top-so29); the
  swaps are now applied in a session of their own.
- top-r15's layout, on f0bbee2's RTL: SIGNOFF PASS at both levels (top-so26, tile-so25), with the weight-macro
  arbitration of f0bbee2. top-r14, the same build before the ECO stage's clock leaf split, passed
  every finished check but `clocks`: 68.1 ps of register clock slew at TT against 60, on a leaf
  net of 45 registers whose buffer stood at one end of them on M2 and M3 wire (runs/top-r14.rst).
  The split moved the far half of that leaf and of a second one (49.9 ps) to new buffers, and the
  worst register clock slew is now 30.4 ps. Setup is +18.0 ps at SS and hold +7.9 ps at FF.
- Release 1.1: `make signoff` from an empty build folder at 542cec3 gives SIGNOFF PASS at both
  levels (tile-so23, top-so23), and every own check passes but the top's RC table. Against
  release 1.0 the top's setup rose from +36.6 to +51.0 ps, the skew across both levels fell from
  74.7 to 58.6 ps at SS (71.4 ps at FF against 69.9), and the tree stage's hold buffers fell from
  4,186 to 3,580, because the tree stage now estimates the clock on wire fitted to extraction
  (runs/top-r11.rst, runs/top-t08.rst).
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
- RTL frozen at d9d87b2; the outline was derived at the earlier freeze, 312cb5c, in `doc/plan.rst`
  (section RTL freeze and outline). Coverage runs in CI.
- Weight macro arbitration, first form (f0bbee2): the bench's `heavy_groups` fails on release
  1.1's RTL (81.39% for three-beat groups against 90), and `loaded_tiles`, bound by the decoder,
  fell from 7,272 to 7,212 active cycles. One-beat groups stay at the port's bound
  (`one_beat_load`, 5,170 against 5,251).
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

- The top's RC table (`rc_correlation` in `signoff/pending`), after four tables. On top-r11, built
  on the table fitted on top-r10's route (rc-c05), the table's C reads 0.992 of OpenRCX on M3,
  1.044 on M4 and 0.985 on M6, which pass, and 1.063 on M5 (37 nets, 1,061 um), which misses; M2
  (9 nets) and M7 (7 nets) have fewer than the check's 10 single-layer nets and count as failed.
  R lies within 0.2%. The earlier tables: one shared by both levels (rc-c02, top-r05 off on M4 and
  M5), one fitted on the level's last route (rc-c03, top-r06 M5 1.054) and the mean of two routes
  (rc-c04, top-r10 M2 1.227, M3 0.936, M5 0.922, M6 0.881). The top's long nets run on M6 with short
  vertical legs, so M2, M5 and M7 hold few nets that lie 90% on one layer, and their ratios follow
  whichever nets qualify on a route; each table was exact for the route it was fitted on
  (runs/top-r11.rst). On top-r16 and top-r18 (the same routes), on the same table, M3 (0.996), M4 (0.988), M5 (1.001) and M6
  (0.977) pass, and M2 (9 nets) and M7 (3 nets) are not measured. On top-r15 M3 (1.024), M4 (1.021) and M6 (0.984) passed,
  M2 (1.148, 28 nets) and M5 (1.051, 25 nets) miss and M7 (4 nets) is not measured. The tile's
  table passes.
- Hold buffers: the top's tree stage inserts 3,580 (top-r11; 4,186 on top-r10, where the level
  balance read the top's trees on M5). Timed without derates, 162 of them come from nominal skew
  that a balanced tree can remove (runs/hold-buffers.rst; the earlier figure of 2,559 on top-r09
  divided the derated latencies by the derates, which reads 15 ps on one leaf net). The rest come
  from the OCV on the clock path that launch and capture do not share, against data paths of 30 to
  40 ps, three quarters of them on scan links and on the register copies of the settings pipeline
  of `u_pkt_decoder` and `u_sce_ctrl`. Trimming every leaf group to the median does not remove
  them (top-t10, 3,513); useful skew on the copies does: top-t11 sets the capture trees 10 ps early
  and inserts 2,082 at the tree stage, with setup at global route +84.7 ps against +65.5
  (runs/top-t10.rst). That change is on main but not in release 1.1. Its builds so far: top-r12
  stopped in the ECO stage (runs/top-r12.rst); top-r13 routed with 1,899 hold buffers at the tree
  stage and met setup (+36.1 ps) and hold (+8.2 ps) in the final reports, but failed sign-off on
  the RTL's size and a clock slew (runs/top-r13.rst); top-r15 inserted 2,016 at the tree stage, 429
  at global route and 305 in the ECO, and passes sign-off; top-r16 inserted 2,905, 501 and 117,
  and missed hold on two endpoints, which top-r18's trim mended by four threshold voltage swaps. The setup path of these builds is a requantizer
  high-fanout net (`g_requant[*].u_requant.buffer_read[1]` through placement buffers), whose
  routed wire and slew cost 40 to 80 ps against global route.
- Main has no hand-off, and release 1.1 stays the tagged release.
- The top's setup margin on main is +15.1 ps at SS on top-r18 (top-r15 +18.0, release 1.1: +51.0 ps). The path is the
  requantizer high-fanout net below (`g_requant[2]` on top-r16; on top-r15 it met 83.7 ps at global
  route and lost 66 ps to extraction).
- The tile's Liberty views are nominal, because `write_timing_model` leaves the OCV derates out.
  The top's SDCs add the tile's own OCV at the tiles' clock pins, derived from the views (hold
  8 + 13 ps, setup 30 + 24 ps), which closed flat hold (from -1.5 ps on top-r09 to +8.2 ps on
  top-r10). A user of the views at another level needs the same terms.
- The ECO stage routes every net again (42 minutes on twelve threads on top-r10, 66 minutes on top-r11 beside another build, 59 minutes on top-r15, 48 minutes on top-r16), because the detailed
  router has no incremental mode. Only the changed nets get new guides (383 on top-r11, 453 on top-r10).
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
- The top's own logic is 46,753 cells (top-r16) against the plan's estimate of 16,000, under the
  limit of 48,000; `doc/plan.rst` states why.
- The DRC deck draws only part of the top's die (see the integration notes, section Open
  items), and the memories' layouts are empty, so neither DRC nor LVS covers their contents.

## Hand-off views

`make handoff` copies the final views of both levels and the technology set-up into
`build/handoff` and writes `SHA256SUMS` over them. Release 1.1's files come from the release
build of commit 542cec3 (top-r11, tile-r11), and their checksums are in
`runs/release-1.1/SHA256SUMS`, written by that target (release 1.0's in `runs/release-1.0/`). The integration notes (`doc/integration.rst`)
describe each file. Main's build (top-r18) has no hand-off, and neither has top-r15.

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
