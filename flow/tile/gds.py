# Tile GDS merge

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map, each cell's layout taken from the kit's GDS
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = args.lef
lefdef.macro_layout_files = args.gds
lefdef.macro_resolution_mode = 0
layout = db.Layout()
print(f"gds: reading {args.def_file}")
layout.read(args.def_file, options)

# Stop on a cell that has no layout
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top}")
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty()
)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")

# Write the top and the cells it places, nothing else
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(args.out)
print(f"gds: wrote {args.out}, {len(list(top.each_child_cell()))} cell masters, {top.child_instances()} instances")
