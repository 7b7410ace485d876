#!/usr/bin/env python3
# Floorplan check on good and broken layouts

import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
placed_def = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build", "tile", "4_place.def")
work_dir = os.path.join(root, "build", "tile", "check_test")
os.makedirs(work_dir, exist_ok=True)
with open(placed_def) as handle:
    original = handle.read()


def run_check(def_file):
    command = [sys.executable, os.path.join(root, "checks", "floorplan_check.py"), "--level", "saf_tile",
               "--def", def_file, "--settings", os.path.join(root, "flow", "tile", "settings.tcl")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


# Move bcast_in[5] from the south edge to the north edge
def move_pin(text):
    die_top = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", text).group(1)
    pattern = re.compile(r"(- bcast_in\[5\] [^;]*?\+ (?:PLACED|FIXED) \( )(\S+) (\S+)( \))")
    if not pattern.search(text):
        raise SystemExit("test: bcast_in[5] has no location")
    return pattern.sub(lambda match: f"{match.group(1)}{match.group(2)} {int(die_top) - int(match.group(3))}{match.group(4)}",
                       text, count=1)


# Cut one scan chain by moving a scan input onto an unrelated net
def break_chain(text):
    pattern = re.compile(r"\( (\S+) SI \)")
    match = pattern.search(text)
    if not match:
        raise SystemExit("test: no scan input found")
    return text[:match.start()] + text[match.end():]


cases = [
    ("placed tile", original, 0),
    ("pin on the wrong edge", move_pin(original), 1),
    ("broken scan chain", break_chain(original), 1),
]
failures = 0
for name, text, expected in cases:
    path = os.path.join(work_dir, re.sub(r"\W+", "_", name) + ".def")
    with open(path, "w") as handle:
        handle.write(text)
    code, output = run_check(path)
    failed_lines = [line for line in output.splitlines() if line.startswith("FAIL")]
    passed = code == expected
    print(f"{'ok' if passed else 'WRONG'}: {name}, check exit {code}, expected {expected}")
    for line in failed_lines:
        print(f"    {line}")
    failures += not passed

print(f"floorplan check test: {'PASS' if failures == 0 else 'FAIL'}")
sys.exit(1 if failures else 0)
