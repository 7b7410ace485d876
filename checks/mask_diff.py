# Mask layer comparison

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch. V0 lies below M1 and is drawn
# inside the cells, so it stays frozen with the base layers.
CHANGEABLE = {f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(1, 8)}

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--top", default="saf_top")
parser.add_argument("--out", required=True)
parser.add_argument("--lyp", default=os.path.join(platform, "asap7.lyp"))
parser.add_argument("--lyt", default=os.path.join(platform, "asap7.lyt"))
parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
args = parser.parse_args()

lines = []


def say(message):
    print(f"mask_diff: {message}", flush=True)


def write_report(verdict):
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines + [verdict]) + "\n")


def fail(message):
    say(f"FAIL, {message}")
    try:
        write_report(f"mask_diff: FAIL, {message}")
    except OSError as error:
        say(f"cannot write {args.out}: {error}")
    sys.exit(1)


# Name the kit's files from FLOW_HOME, so the report reads the same on any install
def from_flow_home(path):
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow").rstrip("/")
    full = os.path.abspath(path)
    return "$FLOW_HOME" + full[len(home):] if full.startswith(home + "/") else path


# Name each layer from the kit's layer properties, then from its LEF/DEF layer map
def read_layer_names():
    for path in (args.lyp, args.lyt):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    names = {}
    try:
        for entry in ElementTree.parse(args.lyp).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
        technology = db.Technology()
        technology.load(args.lyt)
        options = technology.load_layout_options
        lefdef = options.lefdef_config
        layer_map = lefdef.layer_map.to_string()
    except (ElementTree.ParseError, RuntimeError) as error:
        fail(f"cannot read the kit's layer names: {error}")
    for name, layer, datatype in re.findall(r"([A-Za-z0-9_.]+) : (\d+)/(\d+)", layer_map):
        names.setdefault((int(layer), int(datatype)), name.replace(".PIN", " pin").replace(".LABEL", " label"))
    if not any(name.startswith("M1 ") for name in names.values()):
        fail(f"no M1 layer named in {args.lyp}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    say(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {path}")
    return layout, top


# Count each layer's shapes and labels in the flat top, from how often each cell is placed
def flat_counts(layout, top):
    placed = {index: 0 for index in layout.each_cell_top_down()}
    placed[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if placed[index]:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] += placed[index] * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = 0
        labels = 0
        for index, times in placed.items():
            if times:
                cell_shapes = layout.cell(index).shapes(layer)
                shapes += cell_shapes.size() * times
                labels += sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * times
        counts[(info.layer, info.datatype)] = (layer, shapes, labels)
    return counts


# Compare one layer in deep mode, where cells that match in both files cancel
# without being flattened. Labels become small markers that carry their text,
# so that a renamed label differs too.
def compare_layer(key):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
    start = time.time()
    old_layer = old_counts[key][0]
    new_layer = new_counts[key][0]
    old_region = db.Region(old_top.begin_shapes_rec(old_layer), store)
    new_region = db.Region(new_top.begin_shapes_rec(new_layer), store)
    difference = old_region ^ new_region
    area = 0.0
    where = None
    if not difference.is_empty():
        area = difference.merged().area() * dbu * dbu
        box = difference.bbox().to_dtype(dbu)
        where = (box.left, box.bottom, box.right, box.top)
    labels = 0
    if old_counts[key][2] or new_counts[key][2]:
        old_markers = db.Texts(old_top.begin_shapes_rec(old_layer), store).polygons(1, 1)
        new_markers = db.Texts(new_top.begin_shapes_rec(new_layer), store).polygons(1, 1)
        same_text = db.Region.SamePropertiesConstraint
        labels = old_markers.not_(new_markers, same_text).count() + new_markers.not_(old_markers, same_text).count()
    return key, area, labels, where, time.time() - start


start = time.time()
names = read_layer_names()
old_layout, old_top = read_layout(args.old)
new_layout, new_top = read_layout(args.new)
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    fail(f"database units differ, {old_layout.dbu} and {new_layout.dbu} um")
dbu = old_layout.dbu

# Give each layout every layer of the other, empty where it has none
keys = set()
for layout in (old_layout, new_layout):
    keys |= {(layout.get_info(layer).layer, layout.get_info(layer).datatype) for layer in layout.layer_indexes()}
for layout in (old_layout, new_layout):
    for key in keys:
        if layout.find_layer(*key) is None:
            layout.insert_layer(db.LayerInfo(*key))
old_counts = flat_counts(old_layout, old_top)
new_counts = flat_counts(new_layout, new_top)
say(f"read both layouts in {time.time() - start:.0f} s, comparing {len(keys)} layers in {args.threads} processes")

# Share the layers out to forked workers, labelled and largest layers first.
# Each worker builds its own deep store from the layouts it inherits.
store = None
order = sorted(keys, key=lambda key: (-old_counts[key][2], -old_counts[key][1]))
results = {}
try:
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        for key, area, labels, where, seconds in pool.imap_unordered(compare_layer, order):
            results[key] = (area, labels, where)
            result = "changed" if where or labels else "unchanged"
            say(f"{key[0]}/{key[1]} {names.get(key, 'not in the kit map')}: {result} ({seconds:.1f} s)")
except Exception as error:
    fail(f"comparison stopped: {error}")

# Write one row per layer
lines.append(f"Mask comparison of {args.top}")
lines.append(f"old: {args.old}")
lines.append(f"new: {args.new}")
lines.append(f"layer names: {from_flow_home(args.lyp)}, {from_flow_home(args.lyt)}")
lines.append("M1 to M7 and V1 to V7 may change. Every other layer is frozen: M8, M9, V8, V9, V0 and every base layer.")
lines.append("")
lines.append(f"{'layer':<8} {'name':<22} {'rule':<10} {'shapes old':>11} {'shapes new':>11} {'xor um2':>12} {'labels':>7}  result")
changed = []
locations = []
for key in sorted(keys):
    area, labels, where = results[key]
    name = names.get(key, "not in the kit map")
    mask = name.split()[0] if key in names else f"{key[0]}/{key[1]}"
    rule = "may change" if mask in CHANGEABLE else "frozen"
    result = "changed" if where or labels else "unchanged"
    layer_name = f"{key[0]}/{key[1]}"
    lines.append(f"{layer_name:<8} {name:<22} {rule:<10} {old_counts[key][1]:>11} {new_counts[key][1]:>11} "
                 f"{area:>12.4f} {labels:>7}  {result}")
    if result == "changed":
        changed.append((key, name, mask, rule))
    if where:
        locations.append(f"  {layer_name} {name}: ({where[0]:.3f}, {where[1]:.3f}; {where[2]:.3f}, {where[3]:.3f}) um")

# Summarize by mask layer
masks = sorted({mask for _, _, mask, _ in changed},
               key=lambda mask: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", mask)])
metals = [mask for mask in masks if re.fullmatch(r"M\d", mask)]
vias = [mask for mask in masks if re.fullmatch(r"V\d", mask)]
frozen = [f"{name} ({key[0]}/{key[1]})" for key, name, _, rule in changed if rule == "frozen"]
lines.append("")
lines.append(f"Changed mask layers: {', '.join(masks) if masks else 'none'}")
lines.append(f"Changed metal layers: {len(metals)}{' (' + ', '.join(metals) + ')' if metals else ''}")
lines.append(f"Changed via layers: {len(vias)}{' (' + ', '.join(vias) + ')' if vias else ''}")
lines.append(f"Frozen layers changed: {', '.join(frozen) if frozen else 'none'}")
if locations:
    lines.append("Extent of each layer's differences:")
    lines.extend(locations)
say(f"compared in {time.time() - start:.0f} s")
if frozen:
    fail(f"frozen layers changed: {', '.join(frozen)}")
write_report("mask_diff: PASS")
say(f"wrote {args.out}")
say("PASS")
