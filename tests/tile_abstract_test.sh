#!/usr/bin/env bash
# Tile abstract routing test
set -u
cd "$(dirname "$0")/.."

view_dir=${1:-build/tile/views}
work_dir=build/tile/abstract_test
pnr=${PNR:?PNR must name the router command}
failures=0

# Route a probe to the tile at one place and orientation, expecting pass or fail
probe() {
  local name=$1 orientation=$2 track=$3 expected=$4
  local log=$work_dir/$name.log
  mkdir -p "$work_dir/$name"
  VIEW_DIR=$view_dir PROBE_ORIENTATION=$orientation PROBE_TRACK=$track PROBE_DIR=$work_dir/$name \
    PROBE_NETLIST=tests/cases/tile_abstract_probe.v $pnr tests/tile_abstract_route.tcl >"$log" 2>&1
  local code=$?
  local outcome=pass
  [ "$code" -ne 0 ] && outcome=fail
  if [ "$outcome" = "$expected" ]; then
    echo "ok: $name, router $outcome as expected"
  else
    echo "WRONG: $name, router $outcome, expected $expected; see $log"
    failures=$((failures + 1))
  fi
  grep '^probe:' "$log" | sed 's/^/    /'
}

# Route upright and mirrored copies on track, and a mirrored copy off track, which must fail
probe upright R0 on pass
probe mirrored MX on pass
probe mirrored_off_track MX off fail

if [ "$failures" -eq 0 ]; then
  echo "tile abstract test: PASS"
else
  echo "tile abstract test: FAIL"
fi
[ "$failures" -eq 0 ]
