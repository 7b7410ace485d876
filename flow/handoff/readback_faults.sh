#!/usr/bin/env bash
# Bad views for the hand-off readback
set -u
handoff=${1:?name the hand-off folder}
out=${2:?name an output folder}
sta=${HANDOFF_STA:-sta -no_splash -threads 2 -exit}
openroad=${HANDOFF_OPENROAD:-openroad -no_splash -threads 2 -exit}
mkdir -p "$out"
detected=0
missed=()

# Copy the hand-off folder as links, with one view replaced by a bad copy
bad_copy() {
  local name=$1
  shift
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  for file in "$handoff"/*; do
    ln -s "$(realpath "$file")" "$out/$name/$(basename "$file")"
  done
  rm "$out/$name/saf_top_ss.lib"
  tclsh flow/handoff/liberty_fault.tcl "$@" "$handoff/saf_top_ss.lib" "$out/$name/saf_top_ss.lib"
}

# Read a bad copy back and need its FAIL line with the given reason
expect_fail() {
  local name=$1 reason=$2
  local log=$out/$name.log
  echo "faults: $name"
  tclsh checks/handoff_readback.tcl --handoff "$out/$name" --corners SS --out "$out/$name.readback" \
    --sta "$sta" --openroad "$openroad" >"$log" 2>&1
  local code=$?
  if [ "$code" -ne 0 ] && grep -Eq "$reason" "$log"; then
    detected=$((detected + 1))
    echo "faults: $name failed as it must: $(grep -E "$reason" "$log" | head -1)"
  else
    missed+=("$name")
    echo "faults: $name was not caught (exit $code), see $log"
  fi
}

bad_copy pin_dropped drop_pin trig
expect_fail pin_dropped "port trig is missing in the Liberty"
bad_copy setup_altered shift_setup "pwdata[0]" 20
expect_fail setup_altered "SS pwdata\[0\] setup: view .* flat .*, \+20"

# Clock latency report without the tile's parasitics
echo "faults: latency_missing_spef"
tclsh checks/top_clock_latency_report.tcl --out "$out/latency_missing" --report "$out/latency_missing/latency.rpt" \
  --top-netlist "$handoff/saf_top.v" --top-spef "$handoff/saf_top_ss.spef" --tile-netlist "$handoff/saf_tile.v" \
  --tile-spef "$out/no_such_tile.spef" >"$out/latency_missing_spef.log" 2>&1
code=$?
if [ "$code" -ne 0 ] && grep -q "FAIL, missing input .*no_such_tile.spef" "$out/latency_missing_spef.log"; then
  detected=$((detected + 1))
  echo "faults: latency_missing_spef failed as it must: $(grep FAIL "$out/latency_missing_spef.log" | head -1)"
else
  missed+=(latency_missing_spef)
  echo "faults: latency_missing_spef was not caught (exit $code), see $out/latency_missing_spef.log"
fi

if [ "${#missed[@]}" -gt 0 ]; then
  echo "faults: FAIL, $detected caught, not caught: ${missed[*]}"
  exit 1
fi
echo "faults: PASS, all $detected bad inputs caught"
