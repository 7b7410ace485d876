# Top detailed routing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the globally routed top at both corners
read_db $build_dir/5_groute.odb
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
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $slvt_cells -filter "is_buffer==1 || is_inverter==1"]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail on the global route's guides. The broadcast risers go
# first: routed with the rest, pairs of them whose pins lie a track apart
# shared one M7 track over whole tile rows, where no window of the router
# can move them, and 4,200 shorts stayed.
set risers [lmap net [get_nets bcast_riser_*] {get_name $net}]
puts "route: detailed route, [llength $risers] broadcast risers first"
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1 -first_nets $risers

# Repair setup, hold and slew on extracted wires, and route each round again
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"

# Report the routed timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_top_clock route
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
report_cells route
