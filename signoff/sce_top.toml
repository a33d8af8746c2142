include = "signoff/sce_top.limits.toml"
design = "design.json"

[vars]
top_dir = "build/top"
tile_views = "build/tile/views"
tile_gds = "build/tile/final.gds"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

# Feed points of the SoC grid on the M9 straps, 50 um apart
[power]
sources.VDD = [
  ["M9", 587.500, 9.400], ["M9", 587.500, 59.400], ["M9", 587.500, 109.400],
  ["M9", 537.500, 9.400], ["M9", 537.500, 59.400], ["M9", 537.500, 109.400],
  ["M9", 487.500, 9.400], ["M9", 487.500, 59.400], ["M9", 487.500, 109.400],
  ["M9", 437.500, 9.400], ["M9", 437.500, 59.400], ["M9", 437.500, 109.400],
  ["M9", 387.500, 9.400], ["M9", 387.500, 59.400], ["M9", 387.500, 109.400],
  ["M9", 337.500, 9.400], ["M9", 337.500, 59.400], ["M9", 337.500, 109.400],
  ["M9", 287.500, 9.400], ["M9", 287.500, 59.400], ["M9", 287.500, 109.400],
  ["M9", 237.500, 9.400], ["M9", 237.500, 59.400], ["M9", 237.500, 109.400],
  ["M9", 187.500, 9.400], ["M9", 187.500, 59.400], ["M9", 187.500, 109.400],
  ["M9", 137.500, 9.400], ["M9", 137.500, 59.400], ["M9", 137.500, 109.400],
  ["M9", 87.500, 9.400], ["M9", 87.500, 59.400], ["M9", 87.500, 109.400],
  ["M9", 37.500, 9.400], ["M9", 37.500, 59.400], ["M9", 37.500, 109.400],
]
sources.VSS = [
  ["M9", 562.500, 9.400], ["M9", 562.500, 59.400], ["M9", 562.500, 109.400],
  ["M9", 512.500, 9.400], ["M9", 512.500, 59.400], ["M9", 512.500, 109.400],
  ["M9", 462.500, 9.400], ["M9", 462.500, 59.400], ["M9", 462.500, 109.400],
  ["M9", 412.500, 9.400], ["M9", 412.500, 59.400], ["M9", 412.500, 109.400],
  ["M9", 362.500, 9.400], ["M9", 362.500, 59.400], ["M9", 362.500, 109.400],
  ["M9", 312.500, 9.400], ["M9", 312.500, 59.400], ["M9", 312.500, 109.400],
  ["M9", 262.500, 9.400], ["M9", 262.500, 59.400], ["M9", 262.500, 109.400],
  ["M9", 212.500, 9.400], ["M9", 212.500, 59.400], ["M9", 212.500, 109.400],
  ["M9", 162.500, 9.400], ["M9", 162.500, 59.400], ["M9", 162.500, 109.400],
  ["M9", 112.500, 9.400], ["M9", 112.500, 59.400], ["M9", 112.500, 109.400],
  ["M9", 62.500, 9.400], ["M9", 62.500, 59.400], ["M9", 62.500, 109.400],
  ["M9", 12.500, 9.400], ["M9", 12.500, 59.400], ["M9", 12.500, 109.400],
]

[[mode]]
name = "func"
sdc = ["constraints/sce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sce_tile"
lef = "$tile_views/sce_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/sce_tile_slow.lib", typical = "$tile_views/sce_tile_typical.lib", fast = "$tile_views/sce_tile_fast.lib" }

# Clock-domain crossings, the only ones that the plan allows (doc/plan.rst, sections Clocks and
# Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.read_gray", "u_in_fifo.write_gray", "u_out_fifo.read_gray", "u_out_fifo.write_gray", "u_sce_ctrl.link_ready"]
reason = "Gray-coded FIFO pointers, and the ready level that holds in_ready low after reset, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["noc_rst_n"]
to = ["u_noc_reset_close.u_stage1"]
reason = "raw NoC reset, captured asynchronously by the close copy on noc_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_close.u_stage1"]
reason = "raw core reset, captured asynchronously by the close copy on noc_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_close.u_stage3", "u_core_reset_core.u_stage3", "u_noc_reset_close.u_stage3", "u_noc_reset_core.u_stage3"]
reason = "the reset chain, each synchronizer's last stage into the next one's capture stage"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_row[*].word"]
to = ["u_pkt_decoder.beat"]
reason = "input FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.g_row[*].word"]
to = ["u_noc_tx.out_data", "u_noc_tx.skid_data"]
reason = "output FIFO words, read only behind the synchronized write pointer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, so the RTL ties the top's scan outputs low"

# Ports that the specification gives no budget in functional mode. Scan and test pins are
# held by case analysis there, and the clocks and asynchronous resets carry no delay.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "noc_clk", "core_rst_n", "noc_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
