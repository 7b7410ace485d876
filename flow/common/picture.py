# Placement picture by module

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Colours of the registers of each module, the rest of the logic, taps and pins
MODULE_COLOURS = [
    ("u_ingress", 0x3b8bd4),
    ("u_middle", 0xe8a33d),
    ("u_egress", 0x4fb36b),
    ("u_settings", 0xa070d0),
    ("u_accumulator", 0xd9534f),
    ("u_control", 0xf0e04a),
    ("g_tile", 0x3b8bd4),
    ("g_sram", 0xa070d0),
]
LOGIC_COLOUR = 0x8c8c8c
# Clock tree buffers, the SRAMs' own included, drawn over everything else
CLOCK_PREFIXES = ("clkbuf", "sram_clock")
CLOCK_COLOUR = 0xffffff
# Fill is left out, so that a finished layout shows its logic
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_COLOUR = 0x404040
PIN_COLOUR = 0xff3030
BACKGROUND = 0x101010


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    dbu = 1000
    components = []
    pins = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section:
                statement.extend(words)
                if statement[-1] == ";":
                    if section == "COMPONENTS":
                        for index, word in enumerate(statement):
                            if word in ("PLACED", "FIXED"):
                                components.append((statement[1], statement[2], int(statement[index + 2]),
                                                   int(statement[index + 3]), statement[index + 5]))
                    else:
                        box = None
                        origin = None
                        for index, word in enumerate(statement):
                            if word == "LAYER":
                                box = [int(statement[index + k]) for k in (3, 4, 7, 8)]
                            elif word in ("PLACED", "FIXED"):
                                origin = (int(statement[index + 2]), int(statement[index + 3]))
                        if box and origin and statement[1] not in ("VDD", "VSS"):
                            pins.append((origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3]))
                    statement = []
    return die, dbu, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, dbu, components, pins = read_def(arguments.def_file)

    # Draw every placed cell as a filled box on the layer of its colour
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    colours = [colour for _, colour in MODULE_COLOURS] + [LOGIC_COLOUR, TAP_COLOUR, CLOCK_COLOUR, PIN_COLOUR]
    layers = {colour: layout.layer(index + 1, 0) for index, colour in enumerate(dict.fromkeys(colours))}
    for name, master, x, y, orient in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith(FILL_PREFIXES):
            continue
        if master.startswith("TAPCELL"):
            colour = TAP_COLOUR
        elif name.startswith(CLOCK_PREFIXES):
            colour = CLOCK_COLOUR
        else:
            colour = LOGIC_COLOUR
            for prefix, module_colour in MODULE_COLOURS:
                if name.replace("\\", "").startswith(prefix):
                    colour = module_colour
                    break
        top.shapes(layers[colour]).insert(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
    grow = round(0.4 * dbu)
    for x0, y0, x1, y1 in pins:
        top.shapes(layers[PIN_COLOUR]).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))

    # Render with solid fills, so the picture stays small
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
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0"
    properties.frame_color = 0xd0d0d0
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / dbu - 1, die[1] / dbu - 1, die[2] / dbu + 1, die[3] / dbu + 1))
    height = round(arguments.width * (die[3] - die[1] + 2 * dbu) / (die[2] - die[0] + 2 * dbu))
    view.save_image(arguments.out, arguments.width, height)
    print(f"picture: {len(components)} cells, {len(pins)} pins, wrote {arguments.out}")


if __name__ == "__main__":
    main()
