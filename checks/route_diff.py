#!/usr/bin/env python3
# Rerouted nets of a metal-only change

import argparse
import re
import sys


def read_nets(path, section):
    """Return {net: (pins, wiring)} of one NETS section of a DEF."""
    nets = {}
    inside = False
    name = None
    body = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"route_diff: FAIL, missing input {path}: {error}")
    with handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END " + section):
                break
            if line.lstrip().startswith("- ") and name is None:
                name = line.split()[1]
                body = [line]
            elif name is not None:
                body.append(line)
            if name is not None and line.rstrip().endswith(";"):
                text = " ".join(" ".join(body).split())
                cut = text.find(" + ")
                pins = text[:cut] if cut >= 0 else text
                wiring = text[cut:] if cut >= 0 else ""
                pin_list = sorted(re.findall(r"\( (\S+ \S+) \)", pins))
                nets[name] = (pin_list, wiring)
                name = None
    if not inside:
        sys.exit(f"route_diff: FAIL, no {section} section in {path}")
    return nets


def box(wiring, scale):
    """Bounding box of a net's routed points, in um."""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    points = []
    x = y = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) >= 2:
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
            index = end + 1
            continue
        index += 1
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)


def gap(first, second):
    if first is None or second is None:
        return float("inf")
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return dx + dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()

    # Compare every net's pins and wiring
    print(f"route_diff: reading {args.old} and {args.new}")
    old = read_nets(args.old, "NETS")
    new = read_nets(args.new, "NETS")
    joined = []
    rerouted = []
    for name in sorted(set(old) | set(new)):
        before = old.get(name)
        after = new.get(name)
        if before is None or after is None or before[0] != after[0]:
            joined.append(name)
        elif before[1] != after[1]:
            rerouted.append(name)

    # Measure each rerouted neighbour against the nearest changed net
    changed_boxes = {name: box(new[name][1], args.dbu) for name in joined if name in new}
    lines = [f"nets whose pins changed: {len(joined)}"]
    for name in joined:
        state = "new" if name not in old else "removed" if name not in new else "pins changed"
        lines.append(f"  joined   {name} ({state})")
    lines.append(f"nets rerouted with the same pins: {len(rerouted)}")
    for name in rerouted:
        own = box(new[name][1], args.dbu)
        nearest = min(changed_boxes, key=lambda other: gap(own, changed_boxes[other]), default=None)
        distance = gap(own, changed_boxes.get(nearest)) if nearest else float("inf")
        extent = "" if own is None else f" box ({own[0]:.1f}, {own[1]:.1f}) to ({own[2]:.1f}, {own[3]:.1f})"
        lines.append(f"  rerouted {name}, {distance:.1f} um from {nearest}{extent}")
    lines.append(f"total: {len(joined) + len(rerouted)} nets differ")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + [lines[len(joined) + 1]] + lines[-1:]))
    print(f"route_diff: wrote {args.out}")


if __name__ == "__main__":
    main()
