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

`sce_tile` is signed off: SIGNOFF PASS in tile-so09, on the database of tile-r04. `sce_top`
is routed to GDS (top-r02) but not signed off; see Open. The RTL is frozen at commit 312cb5c (`doc/plan.rst`, section
RTL freeze and outline). Figures name the run in `runs/` (table `runs/runs.csv`) or the
sign-off run that made them; `runs/signoff.csv` holds the recorded sign-off figures.
Placement figures are at SS with ideal clocks, scan flops, clock gates, 5% OCV, the macro
derates and the uncertainties in the SDC; they are not sign-off. Register-file and RAM
timing and power rest on typical-only macro views, derated, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-so09 (flow 22c65b5) |
| Tile setup / hold | 1.0 GHz at SS, hold at FF | setup +38.4 ps at SS, hold +10.5 ps at FF | tile-so09 |
| Tile slew | Liberty limits at every corner | worst 0.272 ns at FF against 0.32 ns | tile-so09 |
| Tile utilization | 52% | 52.0% on the final database (sign-off figure) | tile-so09 |
| Tile static IR drop | 1.0% of the 3% | 0.74% VDD, 0.72% VSS | tile-so09 |
| Tile clock | part of the 100 ps across both levels | registers 276.4 to 301.8 ps at SS (flat, tile alone), skew 25.4 ps, port skew 13.6 ps | tile-so09, `make flat-timing-tile` on tile-r04 |
| Stage margin | no endpoint that met 30 ps at global route fails after extraction | tile 0 of 19,676; top 8 of 45,844 fail (to -102.2 ps) | tile-r04, top-r02 |
| RC table against OpenRCX | within 5% on M2-M7 | M2-M5 within 5% on tile-r04 (R 0.991-1.010, C 0.973-1.020); on top-r02 M3 and M5 pass, C off by 0.917 on M4, 1.308 on M6 and 0.820 on M7 | `make rc-tile` on tile-r04, the same script on top-r02 |
| Top, clock tree | 1.0 GHz at SS, hold at FF | setup +45.7 ps, hold +9.2 ps after repair, 3,706 hold buffers | top-c04 |
| Top, global route | 1.0 GHz at SS, hold at FF, no overflow | setup +30.8 ps, hold +9.6 ps, no overflow | top-g07 |
| Top, routed and signed off | SIGNOFF PASS | not signed off: routed with 0 violations and merged to GDS; setup -102.2 ps at SS (the far tile's scan inputs) and hold -13.4 ps at FF in functional mode, shift mode fails on the reset ports' constraints, slew and `lvs` wells fail; equivalence with the synthesized netlist and with the RTL, gate-level simulation and crossings pass on the final netlist after the net-name fix | top-r02, top-so01 to top-so04 |
| Core clock skew across both levels | 100 ps | 109.2 ps at SS and 96.0 ps at FF, flat on both netlists and SPEFs: the top's registers span 488.9 to 598.1 ps at SS, the tiles' 505.6 to 568.4 ps | `scripts/flat_timing.tcl` on top-r02 with the net-name fix |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 (workload), 94.52 lowest run, 98.07 on one-beat groups (floor 95) | signoff bench, tile-so09 |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,350 placed | tile-so09 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,756 logic cells (48,720 in all) | top-s07 |
| SLVT share | at most 28% | tile 13.1% on the final database, top 5.6% at global route (`check_vt`) | tile-r04, top-g07 |
| Top channels | at most 12 um | 11.568 um | top-p12 |
| Outline | 5:1 strip | top 594.0 x 118.8 um, tile 96.282 x 114.480 um | top-p12, tile-so09 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | tile-so09, top-so01 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30 and 17/20, top 28/30 and 19/20 | tile-so09, top-so01 |
| Scan | every register but the reset synchronizers | tile: 2 chains of 2,286 and 2,285 flops, shift passes on the routed netlist, and the self-test fails a cut chain (tile-r04); top: all 11 chains (4,646, 4,645 and 1,585 flops of its own, and the tiles' 8) shift on top-r02's netlist with the net-name fix; before the fix the top's 3 failed; the top's self-test was not run on it this time | `scripts/scan_shift.py` on tile-r04 and top-r02 |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` |
| Static IR drop, top | 2.0% of the 3% | 6.15% VDD at `u_tile2`, 9.71% VSS at `u_tile3` (311 mW, 302 mW of it in macros and tiles) | top-so05 |

### Closed

- `sce_tile` signed off (tile-so09). The fast-corner slew miss of tile-so07 came from the
  repair stages, which load SS and FF together and then never report a slew against the
  fast library (tile-e01). A slew repair with FF alone now runs before detailed routing
  (`flow/tile/slew_fast.tcl`, tile-r04).
- The tile's outline: 52.0% utilization on the final database, from the growth measured on
  tile-r01.
- The second plan review's six cases, each with a directed case or assertion in the bench
  (`doc/design_review.rst` R12 and R13 for the two that held).
- The bench checks that `out_valid` is 1 when the drain resets of the `resets` case strike
  (stimulus bit 49), and fails on a copy without the output stall.
- RTL frozen at 312cb5c, with the outline derived in `doc/plan.rst` (section RTL freeze and
  outline). Coverage runs in CI.
- RC table fitted to OpenRCX and within 5% on M2-M5 (rc-c01, and again on tile-r04).
- Bench of 12 runs, all passing; sign-off's lock, design, bench, coverage and mutants checks
  pass at both levels.

### Open

- `sce_top` is not signed off. It is routed with no violation and merged to GDS (top-r02),
  and its first full `signoff` run is top-so01. The misses, each in `signoff/pending` or in
  runs/top-r02.rst with its figure:
  - Functional setup -102.2 ps at SS, on the paths from the west block to `u_tile3`'s scan
    inputs, which lost 144 ps between global route and extraction, and six bits of one
    requantizer (-3.7 to -17.7 ps). These are also the stage-margin failures (8 of 45,844).
  - Hold -13.4 ps at FF on the far flops of `g_wgt[1].u_wgt_reader`, whose clocks came out
    late.
  - Shift mode fails on constraints: the reset ports' 2 ns input delay meets the 1 ns
    `set_max_delay` between the clocks (-1913.4 ps) and the synchronizers' first stages
    for hold (-341.5 ps).
  - `scan_out[8..10]` are driven straight by their chains' last flops: the scan reorder
    after the tree moved each port onto its new chain end's net and left the port's output
    buffer dangling (sign-off `electrical` item `port_buffers`). Needs the top rebuilt from
    the tree stage.
  - 932 n-wells reach no tap in sign-off's `lvs` at the top, inside the outlines of
    `u_tile2` and `u_tile3`; the tile alone passes. Not traced.
  - The reset ports' distribution breaks the slew limit (263 pins at SS, to 0.6517 ns).
  - Sign-off `drc`: 426 markers of M6's maximum width and 98 of V7's enclosure, at the
    grid's M5-to-M8 via stacks.
  - Static IR drop 6.15% on VDD and 9.71% on VSS against the top's 2%, worst at the east
    tiles. Not traced.
  - RC table: M6 C is 1.308 times OpenRCX on the top, M7 0.820, M4 0.917. M6 and M7 still
    carry the platform's values.
  - Flat timing across both levels: setup -317.4 ps at SS from `scan_in[7]` to a scan
    input inside `u_tile3`, hold -13.4 ps at FF, skew 109.2 ps at SS against 100 ps (96.0 at
    FF). On the netlist before the net-name fix the script stopped on the aliased net's
    partly annotated drivers.
  - The top's stage-margin check stops `make top-final` before the layout picture and the
    stamp, so `make top-views` and the own checks' targets do not run after it; the own
    checks above were run by hand with the same commands.
- Core clock skew across both levels is 109.2 ps at SS, flat, against 100 ps. Three causes are
  recorded in runs/top-r02.rst: the trunk to the tiles crosses them on M6, and fresh global
  routes of one database put the east tiles' clock pins from 13 to 82 ps after the west
  tile's; a leaf net that shared a builder's dummy inverter got its registers one buffer
  later than the leaves around it; and far flops fed from a trunk net over a long wire came
  out late. A trial without the dummies (top-c05) cut the tree-stage spread to 47.4 ps but
  met the same trunk detour at global route. A threshold-voltage swap of the tile delay
  chains (+6.1 ps or -3.4 ps a cell at SS, no cell moved) was measured as a knob for
  balancing after global route. A trunk moved above the tiles' pin band (top-c06, top-g09)
  was routed around the tiles on M4 instead, so the trunk needs a layer range of its own or
  wires laid before global routing.
- `make signoff` and `make handoff` have not run end to end in one go. The tile's half ran
  by make from a clean build folder (tile-r04, tile-so09); the top's runs stage by stage.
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
