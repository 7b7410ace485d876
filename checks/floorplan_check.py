#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

# Expectations for each level
LEVELS = {
    "saf_tile": {
        "settings": {
            "core_utilization": "0.56",
            "aspect_ratio": "1.5",
            "top_routing_layer": "M6",
            "scan_chain_count": "4",
        },
        "utilization": (0.55, 0.70),
        "aspect_ratio": 1.5,
        "top_layer": 6,
        "supply_pin_layer": "M6",
        "pin_sides": [
            (r"bcast_in\[(\d+)\]", lambda bit: "S" if bit < 320 else "N"),
            (r"cfg_(data\[\d+\]|slot\[\d+\]|write)", "SN"),
            (r"(lane_data|bcast_out)\[\d+\]|lane_frame|advance|swap|clk|rst_n", "W"),
            (r"sum_(data\[\d+\]|frame|valid)|scan_(in|out)\[\d+\]|scan_en", "E"),
        ],
        "pin_layers": {"S": "M5", "N": "M5", "W": "M4", "E": "M4"},
        "split_both_edges": r"cfg_",
        "broadcast_slices": 10,
        "broadcast_corner_um": 1.2,
        "macros": [],
        "scan_chains": 4,
        "chain_balance": 1,
    },
}

# Top expectations
# The top's own chains are 64 to 67; chains 0 to 63 run through the tiles,
# which this check does not trace. Utilization counts the standard cells in
# the rows, since the macros stand outside them.
TOP_APB = r"trig|pclk|presetn|psel|penable|pwrite|pready|pslverr|(paddr|pwdata|prdata|pstrb|pprot)\[\d+\]"
LEVELS["saf_top"] = {
    "settings": {
        "aspect_ratio": "1.5",
        "top_routing_layer": "M7",
        "column_channel": "12.0",
        "row_channel": "8.0",
    },
    "utilization": (0.0, 0.50),
    "cells_only": True,
    "aspect_ratio": 1.5,
    "top_layer": 7,
    "top_supply_layer": 9,
    "supply_pin_layer": "M9",
    "pin_sides": [
        (r"lane_data\[\d+\]|lane_frame|lane_valid|clk|rst_n", "S"),
        (r"sum_data\[\d+\]|sum_frame|sum_valid", "N"),
        (TOP_APB, "E"),
        (r"scan_(in|out)\[\d+\]|scan_en|test_mode", "W"),
    ],
    "pin_layers": {"S": "M5", "N": "M5", "W": "M4", "E": "M4"},
    "macros": [
        (r"g_tile\[(\d+)\]\.u_tile", lambda name: {"FS"} if int(re.search(r"\[(\d+)\]", name).group(1)) % 2 else {"N"}),
        (r".*g_sram\[\d+\]\.u_sram\.u_macro", lambda name: {"N"}),
    ],
    "scan_chains": 4,
    "scan_chain_ids": [64, 65, 66, 67],
    "chain_balance_groups": [[64, 65, 66], [67]],
    "chain_balance": 1,
    "column_channel": 12.0,
    "row_channel": 8.0,
}

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def fail_to_run(message):
    print(f"floorplan check: cannot run: {message}")
    sys.exit(2)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(paths):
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
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def def_statements(path):
    """Yield (section, words) for every statement of the DEF."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                yield None, words
                continue
            buffer.extend(words)
            if buffer[-1] == ";":
                yield section, buffer[:-1]
                buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": [], "blockages": [], "layers": set(), "special_layers": set()}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "ROW":
                design.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            design["components"][name.replace("\\", "")] = (master, place)
        elif section == "PINS":
            name = words[1]
            layer, box, origin, orient = None, None, None, None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    box = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
                elif word in ("PLACED", "FIXED"):
                    origin = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            design["pins"][name] = (layer, box, origin, orient)
        elif section == "NETS":
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            design["nets"].append((words[1], terms))
            design["layers"].update(word for word in words if re.fullmatch(r"M\d+", word))
        elif section == "SPECIALNETS":
            design["special_layers"].update(word for word in words if re.fullmatch(r"M\d+", word))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["blockages"].append(tuple(numbers[-4:]))
    for key in ("die", "dbu"):
        if key not in design:
            fail_to_run(f"{path} has no {key}")
    return design


def pin_centre(pin):
    layer, box, origin, orient = pin
    if box is None or origin is None:
        return None
    x0, y0, x1, y1 = box
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    flip_x = -1 if orient in ("S", "FN") else 1
    flip_y = -1 if orient in ("S", "FS") else 1
    return origin[0] + flip_x * centre_x, origin[1] + flip_y * centre_y


def edge_of(point, die):
    x, y = point
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(report, expect, settings, design):
    die = design["die"]
    width = (die[2] - die[0]) / design["dbu"]
    height = (die[3] - die[1]) / design["dbu"]
    ratio = width / height
    report.check("outline", abs(ratio - expect["aspect_ratio"]) <= 0.01 and width > height,
                 f"die {width:.3f} x {height:.3f} um, ratio {ratio:.3f}, expected {expect['aspect_ratio']} landscape")
    for key, value in expect["settings"].items():
        report.check(f"setting {key}", settings.get(key) == value,
                     f"flow has {settings.get(key)}, expected {value}")


def check_utilization(report, expect, design, sizes):
    dbu = design["dbu"]
    rows = design.get("rows", [])
    if not rows:
        report.check("utilization", False, "no rows in the DEF")
        return
    core_area = 0.0
    for x, y, count, step in rows:
        core_area += count * step / dbu * 0.27
    cell_area = 0.0
    missing = set()
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        if expect.get("cells_only") and sizes[master][1] > 0.27 + 1e-6:
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    if missing:
        report.check("utilization", False, f"no LEF size for {sorted(missing)[:5]}")
        return
    low, high = expect["utilization"]
    utilization = cell_area / core_area
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells, scan flops, taps and macros), "
                 f"expected {100 * low:.0f}% to {100 * high:.0f}%")


def check_pins(report, expect, design):
    die = design["die"]
    sides = defaultdict(set)
    wrong = []
    unmatched = []
    layers_wrong = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        centre = pin_centre(pin)
        if centre is None:
            wrong.append(f"{name} not placed")
            continue
        edge = edge_of(centre, die)
        for pattern, allowed in expect["pin_sides"]:
            match = re.fullmatch(pattern, name)
            if match:
                if callable(allowed):
                    allowed = allowed(int(match.group(1)))
                if edge not in allowed:
                    wrong.append(f"{name} on {edge}, expected {allowed}")
                sides[pattern].add(edge)
                break
        else:
            unmatched.append(name)
        if pin[0] != expect["pin_layers"][edge]:
            layers_wrong.append(f"{name} on {pin[0]}")
    report.check("pin sides", not wrong and not unmatched,
                 f"{len(design['pins'])} pins; " + ("; ".join((wrong + [f'{n} in no group' for n in unmatched])[:6]) or "every group on its edge"))
    report.check("pin layers", not layers_wrong,
                 "; ".join(layers_wrong[:6]) or f"edges on {expect['pin_layers']}")
    split = expect.get("split_both_edges")
    if split:
        edges = set()
        for name, pin in design["pins"].items():
            if re.match(split, name) and pin_centre(pin):
                edges.add(edge_of(pin_centre(pin), die))
        report.check("split ports", edges == {"S", "N"}, f"{split}* on edges {sorted(edges)}")


def check_slices(report, expect, design):
    count = expect.get("broadcast_slices")
    if not count:
        return
    die = design["die"]
    corner = round(expect.get("broadcast_corner_um", 0) * design["dbu"])
    first = die[0] + corner
    slice_width = (die[2] - die[0] - 2 * corner) / count
    outside = []
    for bit in range(640):
        name = f"bcast_in[{bit}]"
        if name not in design["pins"]:
            outside.append(f"{name} missing")
            continue
        x = pin_centre(design["pins"][name])[0]
        sample_bit = bit % 10
        if not (first + sample_bit * slice_width <= x <= first + (sample_bit + 1) * slice_width):
            outside.append(f"{name} at x {x / design['dbu']:.2f}")
    report.check("broadcast slices", not outside,
                 "; ".join(outside[:6]) or f"bit b of all 64 lanes in tenth b of both long edges, "
                 f"{corner / design['dbu']:.1f} um clear of the corners")


def check_keepouts(report, design, sizes):
    dbu = design["dbu"]
    rows = design.get("rows", [])
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + round(0.27 * dbu))
    outside = []
    blocked = []
    unplaced = []
    for name, (master, place) in design["components"].items():
        if place is None:
            unplaced.append(name)
            continue
        width, height = sizes.get(master, (0, 0))
        x0, y0 = place[0], place[1]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = x0 + round(width * dbu), y0 + round(height * dbu)
        is_macro = height > 0.27 + 1e-6
        limit = design["die"] if is_macro else core
        if x0 < limit[0] or y0 < limit[1] or x1 > limit[2] or y1 > limit[3]:
            outside.append(name)
        if not is_macro:
            for bx0, by0, bx1, by1 in design["blockages"]:
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    blocked.append(name)
                    break
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced components" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.check("keep-outs", not outside and not blocked,
                 f"{len(outside)} cells outside the core, {len(blocked)} in {len(design['blockages'])} placement blockages"
                 + (f", such as {(outside + blocked)[0]}" if outside or blocked else ""))


def check_macros(report, expect, design):
    for pattern, orients in expect["macros"]:
        found = [(name, place) for name, (master, place) in design["components"].items() if re.fullmatch(pattern, name)]
        wrong = [f"{name} {place[2] if place else 'unplaced'}" for name, place in found
                 if place is None or place[2] not in orients(name)]
        report.check(f"macros {pattern}", found and not wrong,
                     f"{len(found)} found; " + ("; ".join(wrong[:4]) or "all oriented as expected"))


def check_chains(report, expect, design):
    net_terms = {}
    pin_net = {}
    comp_pins = defaultdict(dict)
    for net, terms in design["nets"]:
        net_terms[net] = terms
        for component, pin in terms:
            if component == "PIN":
                pin_net[pin] = net
            else:
                comp_pins[component][pin] = net
    flops = {name for name, (master, _) in design["components"].items()
             if SEQUENTIAL.match(master) and not name.startswith("spare_")}
    masters = {name: master for name, (master, _) in design["components"].items()}
    seen = defaultdict(int)
    lengths = []
    problems = []
    chain_ids = expect.get("scan_chain_ids", list(range(expect["scan_chains"])))
    for chain in chain_ids:
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = pin_net.get(start)
        length = 0
        while net is not None:
            if ("PIN", end) in net_terms[net]:
                break
            following = [component for component, pin in net_terms[net] if pin == "SI"]
            frontier = [net]
            visited = set()
            while not following and frontier:
                current = frontier.pop()
                visited.add(current)
                for component, pin in net_terms[current]:
                    if component != "PIN" and BUFFERS.match(masters.get(component, "")) and pin == "A":
                        output = comp_pins[component].get("Y")
                        if output and output not in visited:
                            if ("PIN", end) in net_terms[output]:
                                following = ["END"]
                                break
                            found = [c for c, p in net_terms[output] if p == "SI"]
                            following.extend(found)
                            frontier.append(output)
            if following == ["END"]:
                break
            if len(following) != 1:
                problems.append(f"chain {chain} splits or stops after {length} flops ({len(following)} scan inputs on {net})")
                net = None
                break
            flop = following[0]
            seen[flop] += 1
            length += 1
            if seen[flop] > 1:
                problems.append(f"{flop} is on a chain twice")
                net = None
                break
            net = comp_pins[flop].get("QN")
        if net is None and start in pin_net:
            lengths.append(length)
            continue
        if start not in pin_net:
            problems.append(f"{start} drives no net")
        lengths.append(length)
    missed = sorted(flops - set(seen))
    report.check("scan chains", not problems and len(lengths) == expect["scan_chains"],
                 f"{len(lengths)} chains of {lengths}" + ("; " + "; ".join(problems[:4]) if problems else ""))
    report.check("scan coverage", not missed,
                 f"{len(seen)} of {len(flops)} flops on a chain" + (f", {missed[0]} not" if missed else ""))
    groups = expect.get("chain_balance_groups", [chain_ids])
    for group in groups:
        group_lengths = [length for chain, length in zip(chain_ids, lengths) if chain in group]
        if group_lengths:
            report.check(f"chain balance {group}", max(group_lengths) - min(group_lengths) <= expect["chain_balance"],
                         f"lengths {min(group_lengths)} to {max(group_lengths)}, at most {expect['chain_balance']} apart")


def check_layers(report, expect, settings, design):
    top = expect["top_layer"]
    signal_range = settings.get("signal_layers", "")
    upper = signal_range.split("-")[-1] if signal_range else None
    report.check("routing layers", layer_number(upper) == top,
                 f"flow routes signals on {signal_range or 'an unset range'}, expected up to M{top}")
    pin_layers = {pin[0] for pin in design["pins"].values() if pin[0]}
    supply_top = expect.get("top_supply_layer", top)
    signal_pin_layers = {pin[0] for name, pin in design["pins"].items() if pin[0] and name not in ("VDD", "VSS")}
    above = sorted(layer for layer in signal_pin_layers | design["layers"] if layer_number(layer) > top)
    above += sorted(layer for layer in pin_layers | design["special_layers"] if layer_number(layer) > supply_top)
    report.check("layers used", not above, f"pins and wires on {sorted(pin_layers | design['layers'] | design['special_layers'])}")
    supply = {design["pins"][name][0] for name in ("VDD", "VSS") if name in design["pins"]}
    report.check("supply pins", supply == {expect["supply_pin_layer"]},
                 f"VDD and VSS pins on {sorted(supply) or 'nothing'}, expected {expect['supply_pin_layer']}")


def check_top_floorplan(report, expect, design, sizes):
    """Channels, SRAM strip and lane order of the top."""
    dbu = design["dbu"]
    tiles = {}
    srams = []
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        width, height = sizes[master]
        box = (place[0], place[1], place[0] + round(width * dbu), place[1] + round(height * dbu))
        match = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile", name)
        if match:
            tiles[int(match.group(1))] = box
        elif master == "fakeram_256x64":
            srams.append(box)
    if len(tiles) != 16 or len(srams) != 15:
        report.check("top macros", False, f"{len(tiles)} tiles and {len(srams)} SRAMs, expected 16 and 15")
        return
    columns = [[tiles[4 * column + row] for row in range(4)] for column in range(4)]
    column_gaps = [(columns[c + 1][0][0] - columns[c][0][2]) / dbu for c in range(3)]
    row_gaps = [(columns[c][r + 1][1] - columns[c][r][3]) / dbu for c in range(4) for r in range(3)]
    aligned = all(len({box[0] for box in column}) == 1 for column in columns) and \
        all(len({columns[c][r][1] for c in range(4)}) == 1 for r in range(4))
    report.check("tile array", aligned and max(column_gaps) <= expect["column_channel"] and max(row_gaps) <= expect["row_channel"],
                 f"columns {[round(g, 3) for g in column_gaps]} um apart, rows {min(row_gaps):.3f} to {max(row_gaps):.3f} um apart, "
                 f"aligned {aligned}, expected at most {expect['column_channel']} and {expect['row_channel']}")
    array_right = max(box[2] for box in tiles.values())
    west = min(box[0] for box in srams)
    report.check("SRAM strip", west > array_right,
                 f"SRAMs from x {west / dbu:.3f} um, east of the tile array ending at {array_right / dbu:.3f} um")
    misplaced = []
    for bit in range(640):
        pin = design["pins"].get(f"lane_data[{bit}]")
        centre = pin_centre(pin) if pin else None
        column = columns[bit // 160][0]
        if centre is None or not column[0] <= centre[0] <= column[2]:
            misplaced.append(f"lane_data[{bit}]")
    report.check("lane order", not misplaced,
                 "; ".join(misplaced[:4]) or "lanes 16c to 16c+15 under tile column c")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail_to_run("FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + arguments.lef
    for path in lefs + [arguments.def_file, arguments.settings]:
        if not os.path.isfile(path):
            fail_to_run(f"no file {path}")

    expect = LEVELS[arguments.level]
    print(f"floorplan check: {arguments.level}, {arguments.def_file}")
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)

    report = Report()
    check_outline(report, expect, settings, design)
    check_utilization(report, expect, design, sizes)
    check_pins(report, expect, design)
    check_slices(report, expect, design)
    check_keepouts(report, design, sizes)
    check_macros(report, expect, design)
    check_chains(report, expect, design)
    check_layers(report, expect, settings, design)
    if arguments.level == "saf_top":
        check_top_floorplan(report, expect, design, sizes)

    verdict = "FAIL" if report.failures else "PASS"
    print(f"floorplan check: {verdict} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
