#!/usr/bin/env python3
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=1600)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()

# Cell outlines, blockages, the M5 straps and the M4 pins; the dense lower layers hide the placement.
view.clear_layers()
for source, colour, pattern in (
    ("31/0", 0x4060c0, 1),
    ("32/0", 0xe0a040, 2),
    ("20/0", 0x40a040, 1),
    ("18/2", 0xd02020, 0),
):
    layer = lay.LayerPropertiesNode()
    layer.source = f"{source}@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(args.out, args.size, args.size)
print(f"layout_image: wrote {args.out}")
