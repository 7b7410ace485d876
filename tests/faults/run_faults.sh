#!/usr/bin/env bash
# Bad inputs for the checks
set -u
cd "$(dirname "$0")/../.."
sim=${CHECK_SIM:?CHECK_SIM must name the simulator command}
python=${PYTHON_EXE:-python3}
hold_tool=${HOLD_REPORT_TOOL:-openroad -no_splash -threads 2 -exit}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=build/checks/faults
mkdir -p "$out"
detected=0
passed=0
missed=()

# Run a check on a good input and need its PASS line
expect_pass() {
  local name=$1 verdict=$2
  shift 2
  local log=$out/$name.log
  echo "faults: $name"
  "$@" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq 0 ] && grep -q "$verdict" "$log"; then
    passed=$((passed + 1))
    echo "faults: $name passed as it must"
  else
    missed+=("$name")
    echo "faults: $name failed (exit $code), see $log"
  fi
}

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
for fault in cut scan_enable spare_stitched spare_enable spare_fork; do
  tclsh tests/faults/netlist_fault.tcl "$fault" build/tile/4_place.v "$out/scan_$fault/4_place.v"
done
expect_fail scan_cut "chain [0-9]+ broken after [0-9]+ flops" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_cut/4_place.v" --out "$out/scan_cut/run"
expect_fail scan_enable "chain [0-9]+ shifts wrongly" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_scan_enable/4_place.v" --out "$out/scan_scan_enable/run"

# Scan shift with a spare flop joined to a chain as an ECO joins it, with
# its SE still tied, and beside the next flop instead of ahead of it
expect_pass scan_spare_stitched "scan_shift: PASS" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_spare_stitched/4_place.v" --out "$out/scan_spare_stitched/run"
expect_fail scan_spare_enable "chain [0-9]+ shifts wrongly" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_spare_enable/4_place.v" --out "$out/scan_spare_enable/run"
expect_fail scan_spare_fork "chain [0-9]+ forks after [0-9]+ flops" \
  tclsh checks/scan_shift_check.tcl --sim "$sim" --netlists "$out/scan_spare_fork/4_place.v" --out "$out/scan_spare_fork/run"

# Flat timing without the parasitics it is given
expect_fail flat_missing_spef "FAIL, missing input .*no_such_tile.spef" \
  tclsh checks/flat_timing_check.tcl --out "$out/flat_missing" --tile-netlist build/tile/4_place.v \
  --top-netlist build/synth/saf_top/synth.v --tile-spef "$out/no_such_tile.spef" --top-spef none

# Enable path report without the top's netlist
expect_fail enable_missing_netlist "FAIL, missing input .*no_such_netlist.v" \
  tclsh checks/enable_path_report.tcl --out "$out/enable_missing" --top-netlist "$out/no_such_netlist.v"

# ECO path report without the change's spare report
expect_fail eco_paths_missing "FAIL, missing input .*no_such_spares.rpt" \
  env ECO_CORNER=SS ECO_TOP_NETLIST=build/tile/4_place.v ECO_TOP_SPEF=build/tile/7_final.spef \
  ECO_TILE_VIEW=constraints/saf_tile_flow.sdc ECO_SPARES_REPORT="$out/no_such_spares.rpt" ECO_SDC=constraints/saf_top_func.sdc \
  ECO_PATH_REPORT="$out/eco_paths.rpt" sta -no_splash -exit checks/eco_path_report.tcl

# Rerouted-net list without one of its layouts
expect_fail route_diff_missing "FAIL, missing input .*no_such_layout.def" \
  python3 checks/route_diff.py --old build/tile/7_final.def --new "$out/no_such_layout.def" --out "$out/route_diff.rpt"

# Clock latency of a tile with one flop left unclocked, and without its netlist
tclsh tests/faults/netlist_fault.tcl clock build/tile/4_place.v "$out/latency_clock/4_place.v"
expect_fail latency_unclocked "SS registers: [0-9]+ pins with a clock arrival, [1-9][0-9]* without" \
  tclsh checks/clock_latency_report.tcl --out "$out/latency_clock/run" --netlist "$out/latency_clock/4_place.v" \
  --spef none --corners SS --report "$out/latency_clock/run/latency.rpt"
expect_fail latency_missing_netlist "FAIL, missing input .*no_such_netlist.v" \
  tclsh checks/clock_latency_report.tcl --out "$out/latency_missing" --netlist "$out/no_such_netlist.v"

# Hold repair report of the routed tile with a kit library that gives one
# hold buffer master no area
platform=$out/hold_area/platforms/asap7
rm -rf "$platform"
mkdir -p "$platform/lib/NLDM"
ln -s "$kit/lef" "$platform/lef"
ln -s "$kit"/lib/NLDM/*_FF_nldm_* "$platform/lib/NLDM/"
library=$(ls "$kit"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib* | head -1)
rm "$platform/lib/NLDM/$(basename "$library")"
zcat -f "$library" | sed '/cell (HB4xp67_ASAP7_75t_R)/,/area/s/area : .*/area : 0/' \
  > "$platform/lib/NLDM/$(basename "$library" .gz)"
hold_inputs=(HOLD_DEF=build/tile/7_final.def HOLD_SPEF=build/tile/7_final.spef HOLD_SDC=constraints/saf_tile_flow.sdc)
tile_groups='interchangers {u_ingress.g_bank* u_egress.g_bank*} settings {u_settings.g_bank*}'
expect_fail hold_no_area "FAIL, hold buffer hold[0-9]+ has no cell area" \
  env FLOW_HOME="$out/hold_area" HOLD_LABEL="HB4xp67 without area" HOLD_REPORT="$out/hold_area/hold.rpt" \
  "${hold_inputs[@]}" HOLD_GROUPS="$tile_groups" $hold_tool checks/hold_repair_report.tcl

# Hold repair report with a group list that names the shift group again, so
# that the shift buffers count twice in the totals
expect_fail hold_group_totals "FAIL, the groups hold [0-9]+ hold buffers of [0-9]+" \
  env HOLD_LABEL="shift group named twice" HOLD_REPORT="$out/hold_group_totals.rpt" \
  "${hold_inputs[@]}" HOLD_GROUPS="$tile_groups shift {u_settings.g_bank*}" $hold_tool checks/hold_repair_report.tcl

# Mask comparison of the routed tile with a copy that has one gate shape added
mkdir -p "$out/mask"
"$python" - build/tile/7_final.gds "$out/mask/gate_added.gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
center = top.bbox().center()
top.shapes(layout.layer(7, 0)).insert(db.Box(center.x, center.y, center.x + 80, center.y + 400))
layout.write(sys.argv[2])
print(f"faults: gate shape added to {top.name} at {center} in {sys.argv[2]}")
EOF
expect_fail mask_gate_added "FAIL, frozen layers changed: Gate drawing \(7/0\)" \
  "$python" checks/mask_diff.py --old build/tile/7_final.gds --new "$out/mask/gate_added.gds" --top saf_tile \
  --out "$out/mask/gate_added.rpt"

# Mask comparison with a missing file, a file that is no layout and a layout without the top
echo "no layout" > "$out/mask/not_a_layout.gds"
expect_fail mask_missing "FAIL, missing input .*no_such_layout.gds" \
  "$python" checks/mask_diff.py --old build/tile/7_final.gds --new "$out/mask/no_such_layout.gds" --top saf_tile \
  --out "$out/mask/missing.rpt"
expect_fail mask_unreadable "FAIL, cannot read .*not_a_layout.gds" \
  "$python" checks/mask_diff.py --old "$out/mask/not_a_layout.gds" --new build/tile/7_final.gds --top saf_tile \
  --out "$out/mask/unreadable.rpt"
expect_fail mask_no_top "FAIL, no cell saf_top in build/tile/7_final.gds" \
  "$python" checks/mask_diff.py --old build/tile/7_final.gds --new build/tile/7_final.gds --top saf_top \
  --out "$out/mask/no_top.rpt"

# Flat timing of a tile without a clock tree, whose registers the port
# budgets' reference cannot leave out
expect_fail flat_reference_tile_clocked "FAIL, [0-9]+ tile registers kept their clock" \
  tclsh checks/flat_timing_check.tcl --out "$out/flat_reference" --corners FF --modes func \
  --top-netlist build/synth/saf_top/synth.v --top-spef none --tile-netlist build/tile/4_place.v --tile-spef none

# Tile budgets against the committed arrival reports, as derived and with
# the lanes' maximum back at 300 ps, below their latest arrival; and the
# arrival report's tile step on a hand-off with an unreadable figure
mkdir -p "$out/budgets"
sed '0,/-max [0-9]*/s//-max 300/' constraints/saf_tile_budgets.sdc > "$out/budgets/lane_max_300.sdc"
budget_reports=(--ss constraints/budgets/tile_arrivals_SS.rpt --ff constraints/budgets/tile_arrivals_FF.rpt)
expect_pass budgets_derived "tile_budgets: PASS" \
  python3 checks/tile_budgets.py check "${budget_reports[@]}" --budgets constraints/saf_tile_budgets.sdc
expect_fail budgets_lane_max "FAIL, 1 of [0-9]+ bounds broken: lane_data\\* lane_frame swap max 300 ps" \
  python3 checks/tile_budgets.py check "${budget_reports[@]}" --budgets "$out/budgets/lane_max_300.sdc"
echo "period 1000.0 direction {rst_n input} slack {} tiles {g_tile[0].u_tile {clock {150.0 170.0 x}" \
  "group {rst_n {1 {40.0 p} {230.0 p} {} {}}}}}" > "$out/budgets/tile_pins.tcl"
expect_fail tile_arrival_unreadable "FAIL, unreadable figure 'x'" \
  env TILE_ARRIVAL_CORNER=FF TILE_ARRIVAL_STEP=tile TILE_ARRIVAL_GROUPS="rst_n {rst_n}" \
  TILE_ARRIVAL_MEASURED="$out/budgets/tile_pins.tcl" $hold_tool checks/tile_arrival_report.tcl

# Route rework check without the routed top, and without the finished top's
# view. The check on a finished top with the risers' layer rule left in
# needs the routed top, which CI does not build: make check-route-rework-rule.
expect_fail route_rework_missing_routed "FAIL, missing input .*no_such_top.odb" \
  env ROUTE_REWORK_ROUTED="$out/no_such_top.odb" ROUTE_REWORK_RELEASED=build/tile/7_final.def \
  ROUTE_REWORK_OUT="$out/route_rework" $hold_tool checks/route_rework.tcl
expect_fail route_rework_missing_released "FAIL, missing input .*no_such_top.def" \
  env ROUTE_REWORK_ROUTED=build/tile/7_final.def ROUTE_REWORK_RELEASED="$out/no_such_top.def" \
  ROUTE_REWORK_OUT="$out/route_rework" $hold_tool checks/route_rework.tcl

if [ "${#missed[@]}" -gt 0 ]; then
  echo "faults: FAIL, $detected bad inputs caught and $passed good inputs passed, missed: ${missed[*]}"
  exit 1
fi
echo "faults: PASS, all $detected bad inputs caught and $passed good inputs passed"
