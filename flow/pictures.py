# Layout picture

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Render a layout to a PNG picture")
parser.add_argument("--layout", required=True, help="GDS file of the design")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--hide", action="append", type=int, default=[], help="GDS number of a metal to leave out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Metal layers by GDS number, lower ones drawn first
metals = [("M1", 19, 0x8080ff), ("M2", 20, 0x40a0ff), ("M3", 30, 0x30c0a0), ("M4", 40, 0x80c040),
          ("M5", 50, 0xe0b020), ("M6", 60, 0xe07030), ("M7", 70, 0xd04080), ("M8", 80, 0x9050c0),
          ("M9", 90, 0x606060)]

# Load the layout down to the cells' own shapes, with the metals and the die outline alone
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(args.layout, True)
view.clear_layers()
for name, number, colour in metals:
    if number in args.hide:
        continue
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    # Hatch the straps and mesh above M6, so that the wiring below them shows through
    node.dither_pattern = 0 if number < 70 else 9
    view.insert_layer(view.end_layers(), node)
outline = lay.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()

# Keep the layout's aspect at the given width
box = view.active_cellview().cell.dbbox()
if box.empty():
    sys.exit(f"pictures: FAIL {args.layout} has no shapes")
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height)
print(f"pictures: wrote {args.out}, {args.width} x {height} px")
