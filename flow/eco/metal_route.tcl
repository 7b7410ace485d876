# Metal-only ECO detailed routing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the changed top at both corners
read_db $build_dir/2_spares.odb
source $::env(FLOW_DIR)/top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets that the change took the wires of, around the rest
puts "eco: detailed route"
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
write_db $build_dir/5_route.odb
puts "eco: wrote $build_dir/5_route.odb"

# Report the routed timing on extracted wires, each corner from its own
# reading of the parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_top_clock route
foreach corner {SS FF} {
  puts "eco: corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
