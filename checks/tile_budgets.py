#!/usr/bin/env python3
"""Tile port budgets from the top's arrival reports"""

import argparse
import math
import re
import sys
from pathlib import Path

SECTION = "Budgets across the boundary"
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class Failure(Exception):
    pass


def note(message):
    print(f"tile_budgets: {message}", flush=True)


def number(text, where):
    if not NUMBER.match(text):
        raise Failure(f"unreadable figure '{text}' in {where}")
    return float(text)


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing input {path}")
    return path.read_text().splitlines()


def read_report(path, corner):
    """Read one arrival report into its period and its input and output rows."""
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    if not lines or f"corner {corner}," not in lines[0]:
        raise Failure(f"{path} is not an arrival report at {corner}")
    top = re.match(r"Tile pin arrivals on the routed top (\S+), corner", lines[0])
    if not top:
        raise Failure(f"{path} names no routed top")
    report = {"path": str(path), "top": top.group(1), "inputs": {}, "outputs": {}}
    periods = [line for line in lines if line.startswith("Clock period ")]
    if len(periods) != 1:
        raise Failure(f"{path} gives no clock period")
    report["period"] = number(periods[0].split()[2], path)

    # Rows of each table, from its heading to the first blank line
    for table in ("inputs", "outputs"):
        heading = table.capitalize()
        if heading not in lines:
            raise Failure(f"{path} has no {table} table")
        start = lines.index(heading) + 1
        for line in lines[start:]:
            if not line.strip():
                break
            fields = [field.split() for field in line.split("|")]
            if len(fields) < 3 or len(fields[0]) != 2 or fields[0][0] == "group":
                continue
            group = fields[0][0]
            where = f"{path}, row {group}"
            first = number(fields[1][0], where)
            second = number(fields[2][0], where)
            if table == "inputs":
                row = {"earliest": first, "earliest_tile": fields[1][1], "latest": second, "latest_tile": fields[2][1]}
            else:
                # Outputs give the latest hold and the earliest setup requirement
                row = {"earliest": -first, "earliest_tile": fields[1][1],
                       "latest": report["period"] - second, "latest_tile": fields[2][1]}
            report[table][group] = row
        if not report[table]:
            raise Failure(f"{path} has no rows under {heading}")
    return report


def read_margins(path):
    """Read the margin table: group, ports, margins and the section that derives them."""
    rows = []
    header = None
    for line in read_lines(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise Failure(f"{path}: row '{line}' has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        for key in ("min_margin_ps", "max_margin_ps"):
            row[key] = number(row[key], f"{path}, group {row['group']}")
        if row["section"] != SECTION:
            raise Failure(f"{path}: group {row['group']} cites '{row['section']}', not '{SECTION}'")
        if row["direction"] not in ("input", "output"):
            raise Failure(f"{path}: group {row['group']} has direction '{row['direction']}'")
        row["ports"] = row["ports"].split()
        rows.append(row)
    if not rows:
        raise Failure(f"{path} has no groups")
    return rows


def report_rows(report, direction, ports, path):
    """The report's rows for a list of port patterns."""
    table = report[direction + "s"]
    rows = {}
    for port in ports:
        name = port.rstrip("*")
        if name not in table:
            raise Failure(f"{path} has no {direction} row {name}")
        rows[name] = table[name]
    return rows


def extremes(slow, fast, direction, ports):
    """Latest figure at SS and earliest at FF over a group's rows."""
    latest = max(((row["latest"], name, row["latest_tile"]) for name, row in
                  report_rows(slow, direction, ports, slow["path"]).items()))
    earliest = min(((row["earliest"], name, row["earliest_tile"]) for name, row in
                    report_rows(fast, direction, ports, fast["path"]).items()))
    return latest, earliest


def copy_report(source, target):
    source = Path(source)
    target = Path(target)
    if source.resolve() == target.resolve():
        note(f"{target} is the committed copy, left as it is")
        return
    lines = [line for line in read_lines(source) if not line.startswith("#")]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("# Generated by make report-tile-arrivals on the routed top named below, and copied by"
                      " checks/tile_budgets.py derive (make derive-budgets)\n" + "\n".join(lines) + "\n")
    note(f"wrote {target}")


def derive(arguments):
    copies = Path(arguments.copies)
    slow_copy = copies / "tile_arrivals_SS.rpt"
    fast_copy = copies / "tile_arrivals_FF.rpt"
    read_report(arguments.ss, "SS")
    read_report(arguments.ff, "FF")
    copy_report(arguments.ss, slow_copy)
    copy_report(arguments.ff, fast_copy)
    slow = read_report(slow_copy, "SS")
    fast = read_report(fast_copy, "FF")
    if slow["top"] != fast["top"]:
        raise Failure(f"{slow_copy} and {fast_copy} are of different tops")
    margins = read_margins(arguments.margins)

    inputs = f"{slow_copy}, {fast_copy} and {arguments.margins}"
    origin = f"Generated by checks/tile_budgets.py derive (make derive-budgets) from {inputs}; do not edit"
    sdc = [f"# {origin}", "# Tile port budgets", ""]
    toml = [f"# {origin}", "# Tile port budgets", ""]
    note(f"{'group':<10} {'side':<4} {'figure':>8} {'margin':>7} {'budget':>7}  worst")
    for group in margins:
        direction = group["direction"]
        (latest, latest_port, latest_tile), (earliest, earliest_port, earliest_tile) = \
            extremes(slow, fast, direction, group["ports"])
        maximum = math.ceil(latest + group["max_margin_ps"])
        minimum = math.floor(earliest - group["min_margin_ps"])
        if earliest >= 0:
            minimum = max(minimum, 0)
        note(f"{group['group']:<10} max {latest:8.1f} {group['max_margin_ps']:7.1f} {maximum:7d}  {latest_port} {latest_tile}")
        note(f"{group['group']:<10} min {earliest:8.1f} {group['min_margin_ps']:7.1f} {minimum:7d}  {earliest_port} {earliest_tile}")

        # Constraints, one pair per group
        command = f"set_{direction}_delay"
        ports = " ".join(group["ports"])
        late, early = ("Latest arrival", "earliest") if direction == "input" else ("Outside delay", "")
        sdc += [f"# {group['from']} (Dinghy-SAF plan, {SECTION})",
                f"# {late} at SS {latest:.1f} ps ({latest_port}, {latest_tile}) plus {group['max_margin_ps']:g} ps,",
                f"# {early + ' ' if early else ''}at FF {earliest:.1f} ps ({earliest_port}, {earliest_tile}) less {group['min_margin_ps']:g} ps",
                f"{command} {{*}}$outside -max {maximum} [get_ports {{{ports}}}]",
                f"{command} {{*}}$outside -min {minimum} [get_ports {{{ports}}}]",
                ""]

        # Matching port entries, whose bounds the constraints meet exactly
        names = ", ".join(f'"{port}"' for port in group["ports"])
        toml += [f"# {group['from']}",
                 "[[timing.port]]",
                 f"name = [{names}]",
                 f"{direction}_ns = [{minimum / 1000:.3f}, {maximum / 1000:.3f}]",
                 'against = "mean"',
                 ""]

    for path, lines in ((arguments.sdc, sdc), (arguments.ports, toml)):
        Path(path).write_text("\n".join(lines).rstrip("\n") + "\n")
        note(f"wrote {path}")
    note("PASS, budgets derived")


def read_budgets(path):
    """Read the budget constraints back as {(direction, ports): {side: ps}}."""
    pattern = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(min|max)\s+(\S+)\s+"
                         r"\[get_ports\s+\{?([^}\]]+)\}?\]\s*$")
    budgets = {}
    for line in read_lines(path):
        if not line.startswith("set_"):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"unreadable budget in {path}: {line}")
        direction, side, value, ports = match.groups()
        key = (direction, tuple(ports.split()))
        budgets.setdefault(key, {})[side] = number(value, path)
    if not budgets:
        raise Failure(f"{path} has no budgets")
    for (direction, ports), sides in budgets.items():
        if set(sides) != {"min", "max"}:
            raise Failure(f"{path}: {' '.join(ports)} has no {'min' if 'max' in sides else 'max'} budget")
    return budgets


def check(arguments):
    slow = read_report(arguments.ss, "SS")
    fast = read_report(arguments.ff, "FF")
    budgets = read_budgets(arguments.budgets)
    note(f"budgets of {arguments.budgets}")
    note(f"arrivals on the routed top {slow['top']}")
    note(f"{'ports':<32} {'side':<4} {'budget':>7} {'figure':>8} {'left':>7}  worst")
    outside = []
    for (direction, ports), sides in budgets.items():
        (latest, latest_port, latest_tile), (earliest, earliest_port, earliest_tile) = \
            extremes(slow, fast, direction, ports)
        name = " ".join(ports)
        for side, left, figure, worst in (
                ("max", sides["max"] - latest, latest, f"{latest_port} {latest_tile} at SS"),
                ("min", earliest - sides["min"], earliest, f"{earliest_port} {earliest_tile} at FF")):
            note(f"{name:<32} {side:<4} {sides[side]:7.0f} {figure:8.1f} {left:7.1f}  {worst}")
            if left < 0:
                outside.append(f"{name} {side} {sides[side]:.0f} ps by {-left:.1f} ps")
    if outside:
        raise Failure(f"{len(outside)} of {2 * len(budgets)} bounds broken: " + "; ".join(outside))
    note(f"PASS, every figure within the budgets of the {len(budgets)} groups")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    derive_parser = commands.add_parser("derive", help="write the budget constraints and port entries")
    derive_parser.add_argument("--ss", required=True, help="arrival report at SS")
    derive_parser.add_argument("--ff", required=True, help="arrival report at FF")
    derive_parser.add_argument("--margins", required=True, help="margin table")
    derive_parser.add_argument("--sdc", required=True, help="budget constraints to write")
    derive_parser.add_argument("--ports", required=True, help="sign-off port entries to write")
    derive_parser.add_argument("--copies", required=True, help="folder for the copies of the reports")
    check_parser = commands.add_parser("check", help="hold a routed top's arrivals to the budgets")
    check_parser.add_argument("--ss", required=True, help="arrival report at SS")
    check_parser.add_argument("--ff", required=True, help="arrival report at FF")
    check_parser.add_argument("--budgets", required=True, help="budget constraints")
    arguments = parser.parse_args()
    try:
        derive(arguments) if arguments.command == "derive" else check(arguments)
    except Failure as failure:
        print(f"tile_budgets: FAIL, {failure}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
