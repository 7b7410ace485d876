# Top detailed routing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the globally routed top
read_db $build_dir/5_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail on the global route's guides
puts "route: detailed route"
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
write_db $build_dir/5_route.odb
puts "route: wrote $build_dir/5_route.odb"
