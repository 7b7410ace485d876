# Tile finishing

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/tile/backend_settings.tcl
source $::env(FLOW_DIR)/tile/clock_report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the routed tile at both corners
read_db $build_dir/6_route.odb
source $::env(FLOW_DIR)/tile/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# Fill every gap in the rows, beside the taps
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the wiring and the router's rules
if {[info exists ::env(FINISH_HOOK)]} {
  source $::env(FINISH_HOOK)
}
drt::check_drc -output_file $report_dir/7_final_drc.rpt
check_antennas -report_file $report_dir/7_final_antenna.rpt

# Write the final views before extraction, which drops the router's patches
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells $filler_cells $build_dir/7_final.v
puts "finish: wrote $build_dir/7_final.odb, 7_final.def and 7_final.v"

# Extract the wires for the hand-off, and time the tile on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
read_spef $build_dir/7_final.spef
puts "finish: wrote $build_dir/7_final.spef"
report_clock_arrivals finish
foreach corner {SS FF} {
  puts "finish: corner $corner"
  report_clock_latency -corner $corner
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set cells [llength [get_cells -filter {ref_name !~ TAPCELL* && ref_name !~ FILLER* && name !~ spare_*}]]
puts "finish: $cells cells without taps, fillers and spare cells"
puts "finish: [llength [get_cells -quiet spare_*]] spare cells"
