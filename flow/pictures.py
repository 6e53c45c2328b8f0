# Layout picture

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Render a layout to a PNG picture")
parser.add_argument("--layout", required=True, help="GDS file of the design")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--hide", action="append", type=int, default=[], help="GDS number of a metal to leave out")
parser.add_argument("--mark-def", help="DEF of the design, whose components named by --mark-prefix are marked")
parser.add_argument("--mark-prefix", action="append", default=[], help="start of the names of the components to mark")
parser.add_argument("--mark-name", action="append", default=[], help="component to mark with a box of its own")
parser.add_argument("--trace-prefix", action="append", default=[], help="start of the names of the nets to draw over")
parser.add_argument("--region", nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                    help="part of the layout to show, in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def marked_groups(path, prefixes, names):
    """Boxes around the marked components, one per group or named component, in um"""
    groups = {}
    scale = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                scale = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"] and len(words) > 1:
                name = words[1].replace("\\", "")
                if name in names:
                    key = name
                elif any(name.startswith(prefix) for prefix in prefixes):
                    # A group is a spare group gNN, or a revision bit's pair
                    key = name.split("_")[1] if name.startswith("spare_") else name.rsplit(".", 1)[0]
                else:
                    continue
                if "(" not in words:
                    sys.exit(f"pictures: FAIL component {name} has no place on its line")
                at = words.index("(")
                x = float(words[at + 1]) / scale
                y = float(words[at + 2]) / scale
                box = groups.setdefault(key, [x, y, x, y])
                groups[key] = [min(box[0], x), min(box[1], y), max(box[2], x + 1.0), max(box[3], y + 0.27)]
    return groups

def traced_wires(path, prefixes):
    """Centre lines of the routed wires of the nets whose names start with a prefix, in um"""
    wires = []
    scale = 1000.0
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        scale = float(match.group(1))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    for entry in (nets.group(1).split(";\n") if nets else []):
        words = entry.split()
        if len(words) < 2 or not any(words[1].startswith(prefix) for prefix in prefixes):
            continue
        routed = re.search(r"\+ ROUTED (.*)", entry, re.S)
        for segment in re.split(r"\bNEW\b", routed.group(1) if routed else ""):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)", segment)
            if len(points) < 2 or "RECT" in segment:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append((float(x1) / scale, float(y1) / scale, float(x2) / scale, float(y2) / scale))
    return wires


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

# Mark the spare groups and revision pairs with a red box each, large enough to see at the picture's scale
if args.mark_def:
    groups = marked_groups(args.mark_def, args.mark_prefix, set(args.mark_name))
    if not groups:
        sys.exit(f"pictures: FAIL no component of {args.mark_def} starts with {', '.join(args.mark_prefix)}")
    missing = [name for name in args.mark_name if name not in groups]
    if missing:
        sys.exit(f"pictures: FAIL no component {', '.join(missing)} in {args.mark_def}")
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    marker = layout.layer(1000, 0)
    margin = 2.5 if not args.region else 0.6
    for left, bottom, right, top_edge in groups.values():
        top.shapes(marker).insert(db.DBox(left - margin, bottom - margin, right + margin, top_edge + margin))
    node = lay.LayerPropertiesNode()
    node.name = "marked"
    node.source = "1000/0@1"
    node.fill_color = 0xff0000
    node.frame_color = 0xff0000
    node.width = 2
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"pictures: marked {len(groups)} groups and components")

    # Draw the traced nets' wires over the metals in black
    if args.trace_prefix:
        wires = traced_wires(args.mark_def, args.trace_prefix)
        if not wires:
            sys.exit(f"pictures: FAIL no routed net of {args.mark_def} starts with {', '.join(args.trace_prefix)}")
        traced = layout.layer(1001, 0)
        half = 0.15
        for x1, y1, x2, y2 in wires:
            top.shapes(traced).insert(db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        node = lay.LayerPropertiesNode()
        node.name = "traced"
        node.source = "1001/0@1"
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        print(f"pictures: traced {len(wires)} wire segments of nets starting with {', '.join(args.trace_prefix)}")
view.max_hier()
box = view.active_cellview().cell.dbbox()
if box.empty():
    sys.exit(f"pictures: FAIL {args.layout} has no shapes")
if args.region:
    box = db.DBox(*args.region)
    view.zoom_box(box)
else:
    view.zoom_fit()

# Keep the shown part's aspect at the given width
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height)
print(f"pictures: wrote {args.out}, {args.width} x {height} px")
