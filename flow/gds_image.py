#!/usr/bin/env python3
"""Draw a level's merged GDS as a PNG, every level of hierarchy shown.

Reads the stream that the final stage writes (standard cells and, at the top, the four tiles
merged in), so the picture shows what was streamed out, not the DEF. The register files and RAMs
are empty cells in the kit's GDS and show as blank areas. Layers: M2 to M5 filled
in their own colours, M6 and M7 as outlines; the power grid on M8 and M9 is left out.
"""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"gds_image: {args.gds} has {len(top)} top cells, expected one")
box = top[0].dbbox()
if box.empty() or box.width() <= 0:
    raise SystemExit(f"gds_image: {args.gds} has an empty top cell")
height = max(200, int(args.width * box.height() / box.width()))

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()
view.clear_layers()
# (GDS layer, colour, dither pattern; -1 draws the outline only). M6 and M7 carry the top's long
# nets in bundles over the tiles and are drawn as outlines, so that the tiles' contents show; M8 and
# M9, the power grid, are left out.
for source, colour, pattern in (
    ("20/0", 0x9090d0, 1),   # M2
    ("30/0", 0x60a060, 1),   # M3
    ("40/0", 0xd0a040, 1),   # M4
    ("50/0", 0x4060c0, 1),   # M5
    ("60/0", 0xc04040, -1),  # M6
    ("70/0", 0x804080, -1),  # M7
):
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@1"
    node.frame_color = colour
    node.fill_color = colour
    if pattern < 0:
        node.transparent = True
        node.dither_pattern = 1
        node.fill_color = 0xffffff
    else:
        node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Instance frames off (every standard cell would get one). The macros are empty cells in the kit's
# GDS and show as the blank areas that their straps cross.
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"gds_image: wrote {args.out} ({args.width} x {height}) from {args.gds}, top cell {top[0].name}")
