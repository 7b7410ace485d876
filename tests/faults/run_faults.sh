#!/usr/bin/env bash
# Bad inputs for the checks
set -u
cd "$(dirname "$0")/../.."
sim=${CHECK_SIM:?CHECK_SIM must name the simulator command}
out=build/checks/faults
mkdir -p "$out"
detected=0
missed=()

# Run a check on a bad input and need its FAIL line with the given reason
expect_fail() {
  local name=$1 reason=$2
  shift 2
  local log=$out/$name.log
  echo "faults: $name"
  "$@" >"$log" 2>&1
  local code=$?
  if [ "$code" -ne 0 ] && grep -Eq "$reason" "$log"; then
    detected=$((detected + 1))
    echo "faults: $name failed as it must: $(grep -E "$reason" "$log" | head -1)"
  else
    missed+=("$name")
    echo "faults: $name was not caught (exit $code), see $log"
  fi
}

# Reset check on RTL with a register left without reset
expect_fail reset_flags_unreset "FAIL, unknown control output after reset" \
  tclsh checks/reset_x_check.tcl --sim "$sim" --out "$out/reset_flags_unreset" \
  --patch tests/faults/reset_flags_unreset.patch
expect_fail reset_missing_netlist "FAIL, missing input .*no_such_netlist.v" \
  tclsh checks/reset_x_check.tcl --sim "$sim" --out "$out/reset_missing" --top "$out/no_such_netlist.v"

# SLVT share of netlists with too many SLVT cells
expect_fail slvt_heavy_netlist "FAIL, 1 of 1 inputs above the SLVT limit" \
  tclsh checks/slvt_share.tcl tests/cases/slvt_heavy.v
expect_fail slvt_heavy_def "FAIL, 1 of 1 inputs above the SLVT limit" \
  tclsh checks/slvt_share.tcl tests/cases/slvt_heavy.def
expect_fail slvt_missing_def "FAIL, missing input .*no_such_layout.def" \
  tclsh checks/slvt_share.tcl "$out/no_such_layout.def"

# Scan shift through a cut chain and past a flop without scan enable
for fault in cut scan_enable; do
  tclsh tests/faults/netlist_fault.tcl "$fault" build/tile/4_place.v "$out/scan_$fault/4_place.v"
done
expect_fail scan_cut "chain [0-9]+ broken after [0-9]+ flops" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_cut/4_place.v" --out "$out/scan_cut/run"
expect_fail scan_enable "chain [0-9]+ shifts wrongly" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_scan_enable/4_place.v" --out "$out/scan_scan_enable/run"

# Flat timing without the parasitics it is given
expect_fail flat_missing_spef "FAIL, missing input .*no_such_tile.spef" \
  tclsh checks/flat_timing_check.tcl --out "$out/flat_missing" --tile-netlist build/tile/4_place.v \
  --top-netlist build/synth/saf_top/synth.v --tile-spef "$out/no_such_tile.spef" --top-spef none

# Enable path report without the top's netlist
expect_fail enable_missing_netlist "FAIL, missing input .*no_such_netlist.v" \
  tclsh checks/enable_path_report.tcl --out "$out/enable_missing" --top-netlist "$out/no_such_netlist.v"

# Clock latency of a tile with one flop left unclocked, and without its netlist
tclsh tests/faults/netlist_fault.tcl clock build/tile/4_place.v "$out/latency_clock/4_place.v"
expect_fail latency_unclocked "SS registers: [0-9]+ pins with a clock arrival, [1-9][0-9]* without" \
  tclsh checks/clock_latency_report.tcl --out "$out/latency_clock/run" --netlist "$out/latency_clock/4_place.v" \
  --spef none --corners SS --report "$out/latency_clock/run/latency.rpt"
expect_fail latency_missing_netlist "FAIL, missing input .*no_such_netlist.v" \
  tclsh checks/clock_latency_report.tcl --out "$out/latency_missing" --netlist "$out/no_such_netlist.v"

if [ "${#missed[@]}" -gt 0 ]; then
  echo "faults: FAIL, $detected caught, not caught: ${missed[*]}"
  exit 1
fi
echo "faults: PASS, all $detected bad inputs caught"
