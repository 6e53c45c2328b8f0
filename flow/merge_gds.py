# GDS merge of a routed design

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
parser.add_argument("--gds", action="append", default=[], help="GDS files with the cells' layouts")
parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
parser.add_argument("--pins-to-metal", action="store_true", help="draw the top cell's pin shapes on their metal too")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the technology's layer map and absolute LEF paths, every cell as a placeholder
# The technology file names its LEF relative to the DEF's folder, which would drop the vias of a DEF read from
# elsewhere with only a warning, so the LEF files are given here in full. No cell takes its LEF geometry, so that
# each one, a hardened block too, is filled from its GDS below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
print(f"gds: reading {args.def_file}")
layout.read(args.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: FAIL expected one top cell in the DEF, found {len(top_cells)}")
top = top_cells[0]

# Fill the cells from their GDS files, keeping each cell that already has a layout
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    print(f"gds: reading cells from {path}")
    layout.read(path, cell_options)

# Keep only the design's own hierarchy
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell used must have a layout, unless it is allowed to stay empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"gds: {cell.name} is left empty")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: FAIL {len(empty)} cells have no layout: {', '.join(sorted(empty)[:20])}")

# Draw the pin shapes on their metal, so that a level above can reach the pins in metal alone
if args.pins_to_metal:
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(layout.layer(info)).each():
            top.shapes(metal).insert(shape.polygon if not shape.is_box() else shape.box)
            copied += 1
    print(f"gds: {copied} pin shapes drawn on their metal")

layout.write(args.out)
print(f"gds: wrote {args.out}, top cell {top.name}, {len(list(top.each_inst()))} instances")
