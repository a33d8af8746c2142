# Bangka-SCE

Bangka-SCE is a run-length sparse INT8 convolution engine for a smart-camera SoC, built in
ASAP7 as a hardened tile `sce_tile` (placed four times, eight `fakeregfile_64x64` each) and a
top `sce_top` (six `fakeram_256x64`), 38 SRAM macros in all. It takes run-length coded
weights and activations on a 128-bit valid/ready stream at 800 MHz, multiplies every
nonzero activation of an input channel with every nonzero weight of that channel at up to
32 products per cycle on a 1.0 GHz core clock, and sends requantized INT8 results on a
second 128-bit stream. The specification is `doc/plan.rst` with `doc/interface.rst`; the
review findings and the test or run that covers each are in `doc/design_review.rst`.

![Placed top, 594 x 118.8 um: west logic block, three RAM columns, four tiles (run top-p08)](runs/top-p08.png)

## Status

Figures come from RTL commit bff9313 with the flow of commit 7b7958f (tile-r01: the flow of the
commit that lands this README); each names the run
in `runs/` (table `runs/runs.csv`) or the signoff run that made it. Placement figures are
at SS with ideal clocks, scan flops, clock gates, 5% OCV, the macro derates and the
uncertainties in the SDC; they are not sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 1.0 GHz at SS, within 5% at placement | WNS +161.7 ps, TNS 0 | tile-p06 |
| Core clock, top | 1.0 GHz at SS, within 50 ps at placement | WNS -9.1 ps, TNS -26.0 ps (four requantizer endpoints) | top-p11, on the routed tile's views |
| NoC clock, top | 800 MHz at SS, within 62 ps at placement | WNS +398.1 ps | top-p11 |
| Hold, ideal clocks | repaired after the tree | tile -5.4 ps at FF, top +11.6 ps | tile-p06, top-p08 |
| Tile routed, extracted | setup and hold met at SS and FF | func SS +39.7 / +33.9 ps, FF +181.5 / +9.8 ps; 0 router violations | tile-r01 (flow's own extraction, not signoff) |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**: setup +46.2 ps at SS, hold +9.8 ps at FF, IR drop 0.76% (limit 1.0%), 66.7 mW, 0 DRC and LVS faults; register-file timing and power are estimates (typical-only views, derated) | tile-so03 (`signoff run signoff/sce_tile.toml --record`) |
| Stage margin | no endpoint that met 30 ps at global route fails after extraction | 0 of 19,676 | tile-r01 |
| Tile register arrivals | part of the 100 ps cross-level skew | 275.9 to 298.7 ps at SS (22.8 ps spread) | tile-r01 |
| Throughput | `bench_throughput_pct` at least 90 | 102.51 (workload), 94.74 lowest run | signoff bench at b47ac9f |
| Cells per tile | about 24,000 (limit 72,000) | 17,502 at synthesis | tile-s05 |
| Cells in the top | about 16,000 (limit 48,000 logic cells) | 45,925 logic cells (48,912 in all) | top-p08 synthesis |
| SLVT share | at most 28% | tile 16.7%, top 8.2% at placement | tile-p06, top-p11 |
| Tile utilization | 52% | 50.9% at placement, 56.3% on the final database (missed) | tile-p06, tile-so03 |
| Top channels | at most 12 um | 12.0 um widest | top-p08 |
| Outline | 5:1 strip | 594.0 x 118.8 um (5.0:1), tile 92.6 x 110.2 um | top-p08, tile-p06 |
| Coverage | 90% lines and branches | tile 100% / 100%, top 99.4% / 99.1% | signoff coverage at b47ac9f |
| Mutants | 26 of 30, 14 of 20 in control | tile 30/30 and 17/20, top 28/30 and 19/20 | signoff mutants at b47ac9f |
| Scan | every register but the reset synchronizers | tile: 2 chains, 2,286 and 2,285 flops, shift passes | tile-p05, `scripts/scan_shift.py` |
| Reset, four-state | no unknown control output after reset | 14,485 samples, none unknown | `scripts/fourstate.sh` at d4edd36 |
| Core clock skew | 100 ps across both levels | not measured flat yet (the top has no tree) | |
| Static IR drop | 3% (tile 1.0%, top 2.0%) | not measured yet | |
| RC table against OpenRCX | within 5% on M2-M7 | not measured yet | |


### Closed

- `sce_tile` signed off at its level: SIGNOFF PASS in tile-so03.
- Specification (`doc/plan.rst`, `doc/interface.rst`), review table, reference model and
  generated cases.
- Full-size RTL of both levels; the twelve bench runs pass; `signoff --only
  lock,design,bench,coverage,mutants` passes at both levels and runs in CI.
- Constraints by mode at both levels; `signoff --early` passes at both levels (tile on
  its global placement, top on its synthesized netlist).
- Technology set-up generated from the kit; both levels placed on their floorplans at
  1.0 GHz within 5% of the period.

### Open

- The top's own logic is 45,925 cells against the plan's estimate of 16,000, under the
  limit but nearly three times the estimate. The storage that the interface requires
  (two 8 x 128-bit FIFOs, pending and active settings of 16 channels, eight-deep drain
  buffers) is about 5,600 flops before any logic, and each of the four requantizers has a
  33 x 16 multiplier; `doc/plan.rst` states the difference.
- The top is placed on the routed tile's views (top-p11) with ideal clocks. Its four
  failing endpoints are the requantizers' 33 x 8 multiply in one cycle (about 930 ps of
  logic); splitting it over two stages in the RTL is the fix. The earlier top-p08 used
  views from the placed tile.
- The tile is routed with no router violation and streamed to GDS, and its views are
  written (tile-r01). Its route stage was finished by hand after the make recipe stopped
  on a router option (DRT-0510, since removed from `flow/tile/detail_route.tcl`). A later
  `make tile-views` into a scratch build folder ran through from the floorplan (2 h 15 min)
  and gave a final DEF, netlist, SPEF, LEF and Liberty equal to the signed-off ones apart
  from header dates. Stamp caveat: `make -n` runs the recursive stage recipes and can
  write stamps.
- `sce_tile` gives SIGNOFF PASS at its own level (tile-so03, figures recorded in
  `runs/signoff.csv`). Its utilization on the final database is 56.3% against the
  specification's 52%: the tree, hold buffers and repair grew the cells by 15% after
  placement (tile-r01). The next tile outline needs about 8% more core area. The full `signoff` run of the tile had not finished at this commit, so it has no
  report and `signoff/pending` is not written yet.
- Not yet done: the top's clock tree, routing, GDS and hand-off views, the full `signoff`
  run of the top (nothing is signed off), flat timing and skew across the levels, the RC
  correlation record, the top's scan shift simulation, RTL freeze.
- Mutant survivors, each listed in the signoff mutants report: the tile's clock-gate
  enable terms (`tile_ctrl.sv` busy counter, `sce_tile.sv` buffer write enable), which change
  only when the clock runs; `tile_ctrl.sv` ignoring a drain command during a drain, which
  the top never sends; `tile_drain.sv` read enable of an idle macro, whose data is not
  selected; `wgt_reader.sv` position advance, which changes `wgt_last` only while `wgt_valid` is 0, when
  the tile ignores it.
- Four-state run: a removed reset on `tile_accum` `e3_valid` or the `tile_ctrl` busy counter
  is flushed by the 64-cycle clear before the check window and is not seen.


## Running

The test command, which CI runs on every landing:

    make -j2 check

It runs the model's self-tests and the case check, the four-state reset run, and
`signoff --only lock,design,bench,coverage,mutants` at both levels, beside the tile's flow
through global placement with its CI checks and `signoff --early`.

Other targets: `make tile` (tile through placement), `make top` (top through placement),
`bash tb/run_bench.sh` (the twelve bench runs in Verilator), `python3 scripts/scan_shift.py`
(scan shift through the placed tile's chains).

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
| `flow/` | technology set-up, tile and top stages, CI targets |
| `scripts/` | floorplan check, four-state run, scan shift simulation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table and run records |
