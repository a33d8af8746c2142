{
 "top": "sce_top",
 "files": [
  "rtl/lib/clock_gate.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/sram_256x64_1p.sv",
  "rtl/lib/sram_64x64_1r1w.sv",
  "rtl/lib/sync_2ff.sv",
  "rtl/tile/mul8x8.sv",
  "rtl/tile/sce_tile.sv",
  "rtl/tile/tile_accum.sv",
  "rtl/tile/tile_act_buffer.sv",
  "rtl/tile/tile_bank_swap.sv",
  "rtl/tile/tile_coord.sv",
  "rtl/tile/tile_ctrl.sv",
  "rtl/tile/tile_drain.sv",
  "rtl/tile/tile_mul_array.sv",
  "rtl/tile/tile_wgt_buffer.sv",
  "rtl/top/act_reader.sv",
  "rtl/top/act_store.sv",
  "rtl/top/async_fifo.sv",
  "rtl/top/noc_rx.sv",
  "rtl/top/noc_tx.sv",
  "rtl/top/out_pack.sv",
  "rtl/top/pkt_decoder.sv",
  "rtl/top/requant.sv",
  "rtl/top/sce_ctrl.sv",
  "rtl/top/sce_top.sv",
  "rtl/top/wgt_reader.sv",
  "rtl/top/wgt_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "noc_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "noc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sce_tb",
  "files": [
   "tb/sce_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+case=workload",
   "+case=hazards",
   "+case=resets",
   "+case=widths",
   "+case=settings",
   "+case=k1",
   "+case=parity",
   "+case=short_groups",
   "+case=backpressure",
   "+case=random",
   "+case=empty_lists",
   "+case=single_groups"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/sce_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "sce_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/sce_top_func.sdc",
   "constraints/sce_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Efficient data loading and output buffering strategy for sparse convolution"
  ]
 }
}