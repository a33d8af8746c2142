include = "signoff/sce_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/tile/views"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
gds = "build/tile/final.gds"
lib = { slow = "$tile_views/sce_tile_slow.lib", typical = "$tile_views/sce_tile_typical.lib", fast = "$tile_views/sce_tile_fast.lib" }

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
