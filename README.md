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
is routed to GDS (top-r02), its final stage and hand-off views are built by `make top-views`
(flow 05a9504), and it is not signed off (top-so06); see Open. Commit b839bf2 changes the
top's grid, taps and scan reorder for its next run, which has reached global route (top-g11:
no overflow, setup +30.5 ps, hold +9.5 ps, the via stacks within the deck's rules by script and
every scan port on a buffer) but not detailed routing, so `make top-views` at this commit starts
again from the top's floorplan. The RTL is frozen at commit
312cb5c (`doc/plan.rst`, section RTL freeze and outline). Figures name the run in `runs/`
(table `runs/runs.csv`) or the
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
| Stage margin | no endpoint that met 30 ps at global route fails after extraction | tile 0 of 19,676; top 8 of 45,844 fail (to -102.2 ps) | tile-r04; `make stage-margin-top` on top-r02 (flow 05a9504) |
| RC table against OpenRCX | within 5% on M2-M7 | M2-M5 within 5% on tile-r04 (R 0.991-1.010, C 0.973-1.020); on top-r02 M3 and M5 pass, C off by 0.917 on M4, 1.308 on M6 and 0.820 on M7 | `make rc-tile` on tile-r04, the same script on top-r02 |
| Top, clock tree | 1.0 GHz at SS, hold at FF | setup +45.7 ps, hold +9.2 ps after repair, 3,706 hold buffers | top-c04 |
| Top, global route | 1.0 GHz at SS, hold at FF, no overflow | setup +30.8 ps, hold +9.6 ps, no overflow | top-g07 |
| Top, routed and signed off | SIGNOFF PASS | not signed off: routed with 0 violations, merged to GDS, final stage and views built by make; 24 checks pass, among them equivalence, RTL and gate-level simulation, crossings, structure, power (311 mW), grid, routing and timing constraints; setup -102.8 ps at SS (the far tile's scan inputs) and hold -13.4 ps at FF fail, and slew, port buffers, `lvs` wells, `drc` (two rules at the grid's via stacks) and IR stand open | top-f01, top-so06 (flow 05a9504) |
| Core clock skew across both levels | 100 ps | 109.2 ps at SS and 96.0 ps at FF, flat on both netlists and SPEFs: the top's registers span 488.9 to 598.1 ps at SS, the tiles' 505.6 to 568.4 ps | `make flat-timing` on top-r02 (flow 05a9504) |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 (workload), 94.52 lowest run, 98.07 on one-beat groups (floor 95) | signoff bench, tile-so09 |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis, 23,350 placed | tile-so09 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,756 logic cells (48,720 in all) | top-s07 |
| SLVT share | at most 28% | tile 13.1% on the final database, top 5.6% at global route (`check_vt`) | tile-r04, top-g07 |
| Top channels | at most 12 um | 11.568 um | top-p12 |
| Outline | 5:1 strip | top 594.0 x 118.8 um, tile 96.282 x 114.480 um | top-p12, tile-so09 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | tile-so09, top-so06 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30 and 17/20, top 28/30 and 19/20 | tile-so09, top-so06 |
| Scan | every register but the reset synchronizers | tile: 2 chains of 2,286 and 2,285 flops, shift passes on the routed netlist, and the self-test fails a cut chain (tile-r04); top: all 11 chains (4,646, 4,645 and 1,585 flops of its own, and the tiles' 8) shift on the final netlist, and the self-test fails the chain with an open scan input and the tile chain with a tied one | `make scan-shift-tile` on tile-r04, `make scan-shift-top` on top-f01 |
| Reset, four-state | no unknown control output after reset | none unknown over 14,536 samples | `scripts/fourstate.sh` |
| Static IR drop, top | 2.0% of the 3% | 6.15% VDD at `u_tile2`, 9.71% VSS at `u_tile3` (311 mW); causes in runs/top-p13.rst | top-so06 |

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
- The top's final stage and hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist,
  SDC by mode) are built by `make top-views` from top-r02's routed database (flow 05a9504).
  The stage-margin check no longer stops the final stage; it is an own check,
  `make stage-margin-top`.
- Shift mode of the top passes setup and removal (top-so06): the shift constraints take the
  reset ports as asynchronous inputs, as the functional ones do, since in shift the scan
  enable deselects every D pin that a reset reaches (`doc/plan.rst`, Modes and scan).
- RC table fitted to OpenRCX and within 5% on M2-M5 (rc-c01, and again on tile-r04).
- Bench of 12 runs, all passing; sign-off's lock, design, bench, coverage and mutants checks
  pass at both levels.

### Open

- `sce_top` is not signed off. It is routed with no violation and merged to GDS (top-r02);
  its final stage and views are built by `make top-views` at flow 05a9504, and its last full
  `signoff` run is top-so06. The misses, each in `signoff/pending` with its figure, and the
  state of each fix:
  - Setup -102.8 ps at SS on the paths from the west block to `u_tile3`'s scan inputs, which
    lost 144 ps between global route and extraction, and six bits of one requantizer (-3.7
    to -17.7 ps). These are also the stage-margin failures (8 of 45,844).
  - Hold -13.4 ps at FF on the far flops of `g_wgt[1].u_wgt_reader`, whose clocks came out
    late, in both modes.
  - Slew over the limit on 263 pins at SS, to 0.6517 ns: a tie-high net of 41 loads across
    the die, the `test_mode` net (a constant in both modes, so never repaired), and the
    drain wires from `u_tile3`, which the estimate at global route read low.
  - `scan_out[8..10]` are driven straight by their chains' last flops, since the scan reorder
    moved the ports onto the new chain ends (`port_buffers`). `flow/top/scan_reorder.tcl`
    now reconnects the port buffers instead (checked on top-r02's tree database); it takes
    effect at the next run from the tree stage.
  - 932 n-wells reach no tap in sign-off's `lvs`, 233 inside each tile: sign-off counts as
    taps only the tap types that the top itself places, and the top placed R taps while the
    tile has L taps. A merge of top-r02's DEF with the top's taps renamed to L had none (a
    diagnostic stream, not a sign-off run). The top's floorplan now places L taps, from the
    next run on.
  - Sign-off `drc`: 426 markers of M6's 0.64 um maximum height and 98 of V7's enclosure, at
    every M5-to-M8 via stack of the 1.6 um M8 straps (M6 pads 1.536 um tall, end V7 cuts
    flush with M7). Three 0.6 um M8 lines per strap clear both on the floorplan database
    (top-p13, measured by script, no sign-off run); in `flow/top/pdn.tcl` for the next run.
  - Static IR drop 6.15% on VDD and 9.71% on VSS against the top's 2%. Sign-off's current
    map puts each tile's current in at the centres of its M5 pin rectangles (the middle and
    the two ends of each strap), the feed points are 50 um apart on M9, and VSS feeds land 7
    to 8 um from their first M8 crossing (top-p13). A resistor estimate puts the best grid
    with today's feed points at 2.6%; reaching 2% needs denser M9 straps with their own feed
    points. Not built.
  - RC table: M6 C is 1.308 times OpenRCX on the top, M7 0.820, M4 0.917. M6 and M7 still
    carry the platform's values.
  - Flat timing across both levels (`make flat-timing` on the make-built final): setup
    -317.4 ps at SS from `scan_in[7]` to a scan input inside `u_tile3`, hold -13.4 ps at FF,
    skew 109.2 ps at SS against 100 ps (96.0 ps at FF).
- An ECO stage on the routed database (`flow/top/eco.tcl`, top-e01) repairs slew, port
  buffers, tie fanout, the late leaf net, setup and hold on extracted parasitics (on the
  resizer's view: setup +23.7 ps, hold +5.1 ps), but the detailed router, started in a
  session of its own on a routed database, routed every net again over the existing wires
  (602,618 violations at 30% of its first pass), and with only the changed nets' guides it
  still visited the whole die at the pace of a full route. The stage is out of the chain
  until it runs inside the detailed-routing session.
- Core clock skew across both levels is 109.2 ps at SS, flat, against 100 ps. Its causes are
  in runs/top-r02.rst: the trunk to the tiles takes whatever M6 lane is left over the tiles,
  late leaf groups behind the builder's dummy-load splits, and far flops fed over long wires.
  Routing the seven trunk nets first and alone on M6-M7 (top-g10) gave the same straight
  route in four fresh sessions on two netlists, but the tile delay chains then need
  balancing against it (both levels 144.8 ps at SS in the flow's report), so it is not in the
  flow yet. In top-e01 the late leaf net (598.1 ps against 489.2 ps for the earliest
  register) lost its split buffer, which the resizer's view put under 570 ps.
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
`make flat-timing-tile`, `make scan-shift-tile`, `make stage-margin-top`, and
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
| `scripts/` | floorplan check, four-state run, scan shift simulation, RC correlation, flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and run records |
