# Top pin and outline table

import argparse
import sys

COLUMNS = ["pin", "net", "direction", "use", "special", "layer",
           "x1", "y1", "x2", "y2", "status", "x", "y", "orientation"]


def fail(message):
    sys.exit(f"pin_table: {message}")


def parse_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        fail(f"expected a point at {' '.join(tokens[index:index + 4])}")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(tokens):
    if tokens[0] != "-":
        fail(f"expected a pin, found {' '.join(tokens[:4])}")
    pin = {"pin": tokens[1], "net": "", "direction": "", "use": "",
           "special": "-", "shapes": [], "status": "", "x": "", "y": "",
           "orientation": ""}
    ports = 0
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"pin {pin['pin']}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = "special"
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            ports += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            x1, y1, index = parse_point(tokens, index + 1)
            x2, y2, index = parse_point(tokens, index)
            pin["shapes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y, index = parse_point(tokens, index)
            pin["status"] = keyword
            pin["x"], pin["y"] = x, y
            pin["orientation"] = tokens[index]
            index += 1
        else:
            # Fail on anything the table has no column for, rather than drop it
            fail(f"pin {pin['pin']}: {keyword} is not supported")
    if ports > 1:
        fail(f"pin {pin['pin']}: {ports} ports, the table holds one")
    if not pin["shapes"] or not pin["status"]:
        fail(f"pin {pin['pin']}: no shape or no placement")
    return pin


def read_def(path, macro_masters):
    header = {}
    rows = []
    macros = []
    pins = []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                header[words[0]] = words
            elif words[0] == "ROW":
                # ROW name site x y orientation DO count BY 1 STEP step 0
                rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section == "components" and words[0] == "-" and words[2] in macro_masters:
                if words[-1] != ";" or words[-6] != "(" or words[-7] not in ("FIXED", "PLACED"):
                    fail(f"macro {words[1]} has no placement on its line")
                macros.append(words[1:3] + [words[-7]] + words[-5:-3] + [words[-2]])
            elif words[0] == "PINS":
                expected = int(words[1])
                lines = []
                for line in stream:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    lines.append(line)
                text = " ".join(lines).split(";")
                pins = [parse_pin(part.split()) for part in text if part.strip()]
                if len(pins) != expected:
                    fail(f"PINS says {expected}, read {len(pins)}")
                break
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            fail(f"{path} has no {key}")
    if not rows or not macros or not pins:
        fail(f"{path} lacks rows, macros or pins")
    die = [int(word) for word in header["DIEAREA"][1:] if word.lstrip("-").isdigit()]
    return header["DESIGN"][1], int(header["UNITS"][3]), die, rows, macros, pins


def write_table(args):
    design, units, die, rows, macros, pins = read_def(args.def_file, set(args.macro))
    print(f"pin_table: {len(pins)} pins, {len(macros)} macros and {len(rows)} rows of {design} read from {args.def_file}")

    # Derive the core from the rows, which abut
    heights = sorted({y for _, _, y, _, _, _ in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    sites = {(site, step) for site, _, _, _, _, step in rows}
    if len(sites) != 1:
        fail(f"rows use several sites or steps: {sorted(sites)}")
    site, step = sites.pop()
    core = [min(x for _, x, _, _, _, _ in rows), heights[0],
            max(x + count * step for _, x, _, _, count, _ in rows), heights[-1] + height]
    first_orientation = min(rows, key=lambda row: (row[2], row[1]))[3]

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by flow/top/pin_table.py from the routed top of release {args.release} ({args.def_file})\n")
        stream.write(f"design\t{design}\n")
        stream.write(f"units\t{units}\n")
        stream.write("die\t" + "\t".join(str(value) for value in die) + "\n")
        stream.write("core\t" + "\t".join(str(value) for value in core) + "\n")
        stream.write(f"site\t{site}\t{step}\t{height}\t{first_orientation}\n")
        for macro in macros:
            stream.write("macro\t" + "\t".join(macro) + "\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for pin in pins:
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                row = [pin["pin"], pin["net"], pin["direction"], pin["use"], pin["special"],
                       layer, x1, y1, x2, y2, pin["status"], pin["x"], pin["y"], pin["orientation"]]
                stream.write("\t".join(str(value) for value in row) + "\n")
    print(f"pin_table: wrote {args.out}")


def read_table(path):
    records = {}
    macros = []
    pins = []
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    body = None
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if fields == COLUMNS:
            body = lines[number + 1:]
            break
        if fields[0] == "macro":
            macros.append(fields[1:])
        elif fields[0] in ("design", "units", "die", "core", "site"):
            records[fields[0]] = fields[1:]
        else:
            fail(f"{path}: unexpected line {line}")
    if len(records) != 5 or body is None:
        fail(f"{path}: design, units, die, core, site or the column line is missing")

    # Gather each pin's consecutive rows into one pin
    seen = set()
    for line in body:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: {len(fields)} fields in {line}")
        row = dict(zip(COLUMNS, fields))
        shape = (row["layer"], row["x1"], row["y1"], row["x2"], row["y2"])
        if pins and pins[-1]["pin"] == row["pin"]:
            pins[-1]["shapes"].append(shape)
            continue
        if row["pin"] in seen:
            fail(f"{path}: rows of {row['pin']} are not together")
        seen.add(row["pin"])
        row["shapes"] = [shape]
        pins.append(row)
    return records, macros, pins


def write_start(args):
    records, macros, pins = read_table(args.table)
    die = records["die"]
    core_left, core_bottom, core_right, core_top = (int(value) for value in records["core"])
    site, step, height, first_orientation = records["site"]
    step, height = int(step), int(height)
    if (core_right - core_left) % step or (core_top - core_bottom) % height:
        fail("the core is not a whole number of sites")

    with open(args.out, "w") as stream:
        stream.write(f"# Generated by flow/top/pin_table.py from {args.table}\n")
        stream.write("VERSION 5.8 ;\n")
        stream.write('DIVIDERCHAR "/" ;\n')
        stream.write('BUSBITCHARS "[]" ;\n')
        stream.write(f"DESIGN {records['design'][0]} ;\n")
        stream.write(f"UNITS DISTANCE MICRONS {records['units'][0]} ;\n")
        points = " ".join(f"( {die[index]} {die[index + 1]} )" for index in range(0, len(die), 2))
        stream.write(f"DIEAREA {points} ;\n")

        # Fill the core with full rows, flipped in turn
        orientations = [first_orientation, "FS" if first_orientation == "N" else "N"]
        count = (core_right - core_left) // step
        for index in range((core_top - core_bottom) // height):
            stream.write(f"ROW ROW_{index} {site} {core_left} {core_bottom + index * height} "
                         f"{orientations[index % 2]} DO {count} BY 1 STEP {step} 0 ;\n")

        # Place the macros too, because the frozen check refuses a start without cells
        stream.write(f"COMPONENTS {len(macros)} ;\n")
        for name, master, status, x, y, orientation in macros:
            stream.write(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;\n")
        stream.write("END COMPONENTS\n")

        stream.write(f"PINS {len(pins)} ;\n")
        for pin in pins:
            special = " + SPECIAL" if pin["special"] == "special" else ""
            stream.write(f"    - {pin['pin']} + NET {pin['net']}{special}"
                         f" + DIRECTION {pin['direction']} + USE {pin['use']}\n")
            stream.write("      + PORT\n")
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                stream.write(f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
            stream.write(f"        + {pin['status']} ( {pin['x']} {pin['y']} ) {pin['orientation']} ;\n")
        stream.write("END PINS\n")
        stream.write("END DESIGN\n")
    print(f"pin_table: wrote {args.out} with {len(pins)} pins and {len(macros)} macros")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
table = commands.add_parser("table")
table.add_argument("--def", dest="def_file", required=True)
table.add_argument("--release", required=True)
table.add_argument("--macro", action="append", required=True)
table.add_argument("--out", required=True)
table.set_defaults(run=write_table)
start = commands.add_parser("start")
start.add_argument("--table", required=True)
start.add_argument("--out", required=True)
start.set_defaults(run=write_start)
args = parser.parse_args()
args.run(args)
