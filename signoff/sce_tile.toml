include = "signoff/sce_tile.limits.toml"
design = "designs/sce_tile.json"

[vars]
tile_dir = "build/tile"

[files]
synth = "$tile_dir/1_synth.v"
odb = "$tile_dir/final.odb"
gds = "$tile_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sce_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_tile_shift.sdc"]

# Port budget: the tile owns 350 ps of each 1,000 ps cycle at its boundary, the top 650 ps
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_kernel[0]"]
reason = "K is 1, 3, 5 or 7, so its low bit is always 1 and the padding (K - 1) / 2 takes bits 2 and 1 only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a port of the tile interface, with no test-only logic behind it in the tile"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, so the RTL ties scan_out low"

# The bench runs the tile where it stands in the top, whose RAMs need their model here
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
