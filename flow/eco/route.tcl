# ECO detailed routing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the patched top at both corners
read_db $build_dir/3_repair.odb
source $::env(FLOW_DIR)/top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the risers' layer rule, which the patch's global routes already keep.
# The released routing stage leaves it in its database, and with it the
# detailed router reworked 25 released nets of a patch that changed nothing.
if {[info exists ::env(ROUTE_HOOK)]} {
  release_route_rules
}

# Route the nets whose wires the patch took away, around the released wires
puts "eco: detailed route"
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
write_db $build_dir/5_route.odb
puts "eco: wrote $build_dir/5_route.odb"

# Report the routed timing on extracted wires, each corner from its own
# reading of the parasitics as the finishing stage does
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
report_cells route
