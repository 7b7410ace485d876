# Top finishing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the routed top at both corners
read_db $build_dir/5_route.odb
source $::env(FLOW_DIR)/top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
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
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set drc_count 0
set channel [open $report_dir/6_final_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $channel
if {$drc_count > 0} {
  error "finish: the router left $drc_count faults, see $report_dir/6_final_drc.rpt"
}
puts "finish: the router's check found no fault"
check_antennas -report_file $report_dir/6_final_antenna.rpt

# Take the routing stages' layer rules off the finished top. The database
# keeps them, and a later ECO's detailed route would rework released nets to
# meet them.
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
  release_route_rules
}

# Write the final views before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $filler_cells $build_dir/6_final.v
puts "finish: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract the wires, and time the top on them at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
puts "finish: wrote $build_dir/6_final.spef"
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_top_clock finish
foreach corner {SS FF} {
  puts "finish: corner $corner"
  report_clock_latency -corner $corner -include_internal_latency
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cells finish
