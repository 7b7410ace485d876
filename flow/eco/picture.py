# Picture of a metal-only change

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from picture import read_def, read_sizes  # noqa: E402

CELL_COLOUR = 0x505050
SPARE_COLOUR = 0x2f6f9f
USED_COLOUR = 0xff3030
MOVED_COLOUR = 0xf0e04a
WIRE_COLOURS = {"M1": 0x9be3ff, "M2": 0x4fb36b, "M3": 0xe8a33d, "M4": 0x3b8bd4,
                "M5": 0xa070d0, "M6": 0xd9534f, "M7": 0xffffff}
BACKGROUND = 0x101010
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def read_change(path):
    """Used spares, the instances of moved pins and the nets to route."""
    spares, moved, nets = [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("spare_") and len(words) >= 4:
                spares.append(words[0])
            elif words[0] == "moved":
                moved.append(words[1].rsplit("/", 1)[0])
            elif words[0] == "net":
                nets.append(words[1])
    if not spares or not nets:
        sys.exit(f"eco picture: FAIL, no spares or nets in {path}")
    return spares, moved, nets


def read_wires(path, names):
    """Wire segments (layer, points) of the named nets."""
    wanted = set(names)
    wires = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words[:1] == ["-"] and name is None:
                name = words[1].replace("\\", "")
                layer = None
                point = None
            if name is None:
                continue
            if name in wanted:
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                index = 0
                segment = []
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED"):
                        if len(segment) > 1:
                            wires.setdefault(name, []).append((layer, segment))
                        layer = tokens[index + 1]
                        segment = []
                        index += 2
                        continue
                    if token == "RECT":
                        index = tokens.index(")", index) + 1
                        continue
                    if token == "(" and layer is not None:
                        end = tokens.index(")", index)
                        values = tokens[index + 1:end]
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        point = (x, y)
                        segment.append(point)
                        index = end + 1
                        continue
                    index += 1
                if len(segment) > 1:
                    wires.setdefault(name, []).append((layer, segment))
            if line.rstrip().endswith(";"):
                name = None
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--margin", type=float, default=12.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, dbu, components, _ = read_def(arguments.def_file)
    spares, moved, nets = read_change(arguments.change)
    wires = read_wires(arguments.def_file, nets)

    # Draw the cells, the used spares and the cells whose pins moved
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    colours = [CELL_COLOUR, SPARE_COLOUR, MOVED_COLOUR, USED_COLOUR] + list(WIRE_COLOURS.values())
    layers = {colour: layout.layer(index + 1, 0) for index, colour in enumerate(colours)}
    focus = db.Box()
    for name, master, x, y, orient in components:
        if master.startswith(FILL_PREFIXES):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        plain = name.replace("\\", "")
        if plain in spares:
            colour = USED_COLOUR
            focus += box
        elif plain in moved:
            colour = MOVED_COLOUR
            focus += box
        elif plain.startswith("spare_"):
            colour = SPARE_COLOUR
        else:
            colour = CELL_COLOUR
        top.shapes(layers[colour]).insert(box)

    # Draw the rerouted wires of the change by layer
    half = round(0.05 * dbu)
    segments = 0
    for net, parts in wires.items():
        for layer, points in parts:
            colour = WIRE_COLOURS.get(layer)
            if colour is None:
                continue
            path = db.Path([db.Point(x, y) for x, y in points], 2 * half)
            top.shapes(layers[colour]).insert(path)
            segments += 1
    if segments == 0:
        sys.exit("eco picture: FAIL, none of the change's nets has a wire in the layout")

    # Render the window around the change
    margin = round(arguments.margin * dbu)
    window = focus.enlarged(margin, margin)
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for colour, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(window.left / dbu, window.bottom / dbu, window.right / dbu, window.top / dbu))
    height = round(arguments.width * window.height() / window.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"eco picture: {len(spares)} spares, {len(moved)} cells with moved pins, "
          f"{len(wires)} nets with {segments} wire segments, wrote {arguments.out}")


if __name__ == "__main__":
    main()
