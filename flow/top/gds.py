# Top GDS merge

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--block", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map, each cell's layout taken from the kit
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

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top}")

# Put each hardened block's own layout in place of its LEF view. Its kit
# cells and vias are mapped by name onto those of the top, so that no master
# is read twice.
for block_gds in args.block:
    block_layout = db.Layout()
    block_layout.read(block_gds)
    source = block_layout.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"gds: the top places no {source.name}")
    target.clear()
    mapping = db.CellMapping()
    mapping.for_single_cell(layout, target.cell_index(), block_layout, source.cell_index())
    added = []
    for index in source.called_cells():
        name = block_layout.cell(index).name
        if layout.cell(name) is not None:
            mapping.map(index, layout.cell(name).cell_index())
        else:
            added.append(index)
    layers = db.LayerMapping()
    layers.create_full(layout, block_layout)
    for index in added:
        mapping.map(index, layout.add_cell(block_layout.cell(index).name))
    for index in [source.cell_index()] + added:
        copy = layout.cell(mapping.cell_mapping(index))
        original = block_layout.cell(index)
        copy.copy_shapes(original, layers)
        for instance in original.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping.cell_mapping(array.cell_index)
            copy.insert(array)
    print(f"gds: {source.name} from {block_gds}, {len(added)} cells added to the top's")

# Empty the masters that have no layout in the kit. The DEF reader draws
# them from their LEF, whose pins and obstructions are no layout.
for name in args.black_box:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: no black box {name} in the layout")
    cell.clear()
    print(f"gds: {name} left as a black box")

# Stop on any other master without layout, or one read twice under a new name
names = [layout.cell(index).name for index in top.each_child_cell()]
empty = sorted(
    name for name in names if layout.cell(name).is_empty() and name not in args.black_box
)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, such as {', '.join(empty[:5])}")
copies = sorted(name for name in names if "$" in name)
if copies:
    sys.exit(f"gds: {len(copies)} masters read twice, such as {', '.join(copies[:5])}")

# Write the top and the cells it places, nothing else
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(args.out)
print(f"gds: wrote {args.out}, {len(names)} cell masters, {top.child_instances()} instances")
