# Tile routing

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/tile/backend_settings.tcl
source $::env(FLOW_DIR)/tile/clock_report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the tile with its tree at both corners
read_db $build_dir/5_cts.odb
source $::env(FLOW_DIR)/tile/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Route globally, and stop on overflow
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
puts "route: global route"
global_route -congestion_report_file $report_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: timing on global routes, before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on global routes, then legalize and update the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Nearly every scan hop takes a hold buffer at the fast corner, more than the default share allows
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repaired.rpt
estimate_parasitics -global_routing
puts "route: timing on global routes, after repair"
report_clock_arrivals route
foreach corner {SS FF} {
  puts "route: corner $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $build_dir/6_groute.odb
puts "route: wrote $build_dir/6_groute.odb"
if {[info exists ::env(GLOBAL_ONLY)]} {
  exit
}

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1
write_db $build_dir/6_route.odb
puts "route: wrote $build_dir/6_route.odb"
