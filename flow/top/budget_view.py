#!/usr/bin/env python3
# Tile budget view
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of the tile's timing view whose chosen pin arcs hold the tile's port budgets")
parser.add_argument("--lib", required=True, help="the tile's view at one corner")
parser.add_argument("--budgets", required=True, help="the tile's budget constraints")
parser.add_argument("--sides", nargs="+", required=True, help="GROUP:max or GROUP:min, GROUP a port pattern of the budgets")
parser.add_argument("--margin", type=float, required=True, help="ps asked of the top beyond each budget")
parser.add_argument("--clock-slew", type=float, required=True, help="clock slew at the tile's clock pin, ps")
parser.add_argument("--output-load", type=float, default=5.0, help="the tile's own output load in its sign-off, fF")
parser.add_argument("--period", type=float, default=1000.0)
parser.add_argument("--setup-uncertainty", type=float, default=30.0)
parser.add_argument("--hold-uncertainty", type=float, default=10.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"budget_view: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"budget_view: {message}", flush=True)


# Read the budgets, one entry per port group and side
budgets = {}
try:
    with open(args.budgets) as handle:
        for line in handle:
            match = re.match(r"set_(input|output)_delay \S+ -(max|min) (-?[0-9.]+) \[get_ports \{?([^\]}]+)\}?\]", line.strip())
            if match:
                direction, side, value, ports = match.groups()
                budgets[(ports.split()[0], side)] = (direction, float(value), ports.split())
except OSError as error:
    fail(f"cannot read {args.budgets}: {error}")
chosen = {}
for entry in args.sides:
    group, _, side = entry.partition(":")
    key = next((key for key in budgets if key[1] == side and fnmatch.fnmatch(group, key[0]) or key == (group, side)), None)
    if side not in ("max", "min") or key is None:
        fail(f"no {side} budget for {group} in {args.budgets}")
    chosen[(group, side)] = budgets[key]

try:
    with open(args.lib) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.lib}: {error}")


# Take the tile's insertion as the middle of its shortest and longest clock
# tree paths at the given clock slew
def tree_path(kind):
    match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\)" % kind, text)
    if not match:
        fail(f"no {kind}_clock_tree_path in {args.lib}")
    template = re.search(r"lu_table_template\(%s\) \{[^}]*index_1\(\"([^\"]+)\"\)" % match.group(1), text)
    if not template:
        fail(f"no template {match.group(1)} in {args.lib}")
    slews = [float(value) for value in template.group(1).split(",")]
    delays = [float(value) for value in match.group(2).split(",")]
    for index in range(len(slews) - 1):
        if slews[index] <= args.clock_slew <= slews[index + 1]:
            share = (args.clock_slew - slews[index]) / (slews[index + 1] - slews[index])
            return delays[index] + share * (delays[index + 1] - delays[index])
    fail(f"clock slew {args.clock_slew} ps outside the table of {args.lib}")


insertion = (tree_path("min") + tree_path("max")) / 2
say(f"{args.lib}: tile insertion {insertion:.1f} ps at a clock slew of {args.clock_slew:.1f} ps")


# The arc value that holds the top to a budget, counted from the tile's clock pin
def arc_value(direction, side, budget):
    if direction == "input" and side == "max":
        return "setup_rising", args.period - args.setup_uncertainty - insertion - budget + args.margin
    if direction == "input" and side == "min":
        return "hold_rising", insertion + budget - args.hold_uncertainty + args.margin
    if direction == "output" and side == "max":
        return "rising_edge", insertion + args.period - args.setup_uncertainty - budget + args.margin
    return "rising_edge", insertion + args.hold_uncertainty - budget - args.margin


# Shift each row of an output arc's delay table so that it reads the
# budget's value at the tile's own output load, and keeps its slope over the
# load. A flat table would leave the timer no drive resistance, and it would
# then see no slew on the top's wire from the pin.
def template_indices(name):
    template = re.search(r"lu_table_template\(%s\) \{([^}]*)\}" % name, text)
    if not template:
        fail(f"no template {name} in {args.lib}")
    body = template.group(1)
    variables = re.findall(r"variable_(\d) : (\w+);", body)
    indices = {number: [float(value) for value in values.split(",")] for number, values in re.findall(r"index_(\d)\(\"([^\"]+)\"\)", body)}
    return dict(variables), indices


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0] + (at - points[0]) * (values[1] - values[0]) / (points[1] - points[0])
    for index in range(len(points) - 1):
        if at <= points[index + 1]:
            share = (at - points[index]) / (points[index + 1] - points[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1] + (at - points[-1]) * (values[-1] - values[-2]) / (points[-1] - points[-2])


def shifted_tables(body, value):
    def replace(match):
        variables, indices = template_indices(match.group(2))
        rows = [[float(item) for item in row.strip().strip("\\").strip().strip("\"").split(",")]
                for row in match.group(3).split("\",")]
        if variables.get("2") == "total_output_net_capacitance" and len(rows) == len(indices["1"]):
            rows = [[item + value - interpolate(indices["2"], row, args.output_load) for item in row] for row in rows]
        elif variables.get("1") == "total_output_net_capacitance" and len(rows) == 1:
            rows = [[item + value - interpolate(indices["1"], rows[0], args.output_load) for item in rows[0]]]
        else:
            fail(f"table {match.group(2)} of {args.lib} has no output load to shift by")
        shaped = ["\"" + ",".join(f"{item:.2f}" for item in row) + "\"" for row in rows]
        return match.group(1) + "values(" + ",\\\n ".join(shaped) + ")"
    return re.sub(r"(cell_(?:rise|fall)\((\w+)\) \{\s*)values\(([^)]*)\)", replace, body)


# Replace every table of the chosen arcs with the constant, keeping its shape
def constant_tables(block, value):
    def replace(match):
        rows = match.group(1).split("\",")
        shaped = ["\"" + ",".join(f"{value:.2f}" for _ in row.strip().strip("\\").strip().strip("\"").split(",")) + "\"" for row in rows]
        return "values(" + ",\\\n ".join(shaped) + ")"
    return re.sub(r"values\(([^)]*)\)", replace, block)


changed = {key: 0 for key in chosen}
pin_pattern = re.compile(r"(    pin\(\"([^\"]+)\"\) \{\n.*?\n    \}\n)", re.S)
pieces = []
last = 0
for match in pin_pattern.finditer(text):
    block, name = match.group(1), match.group(2)
    for (group, side), (direction, budget, patterns) in chosen.items():
        if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            continue
        timing_type, value = arc_value(direction, side, budget)
        arcs = list(re.finditer(r"      timing\(\) \{\n.*?\n      \}\n", block, re.S))
        rebuilt = block
        for arc in reversed(arcs):
            body = arc.group(0)
            if f"timing_type : {timing_type};" not in body:
                continue
            kept = body
            if timing_type == "rising_edge":
                kept = shifted_tables(body, value)
            else:
                kept = constant_tables(body, value)
            rebuilt = rebuilt[:arc.start()] + kept + rebuilt[arc.end():]
            changed[(group, side)] += 1
        block = rebuilt
    pieces.append(text[last:match.start()])
    pieces.append(block)
    last = match.end()
pieces.append(text[last:])

for (group, side), count in changed.items():
    direction, budget, patterns = chosen[(group, side)]
    if not count:
        fail(f"no {side} arc of {group} found in {args.lib}")
    say(f"{group} {side}: {count} arcs held to the budget of {budget:.0f} ps, {arc_value(direction, side, budget)[1]:.1f} ps from the clock pin")

try:
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
except OSError as error:
    fail(f"cannot write {args.out}: {error}")
say(f"wrote {args.out}")
