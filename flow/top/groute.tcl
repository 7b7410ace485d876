# Top global routing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the top with its trees at both corners
read_db $build_dir/4_cts.odb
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

# Route globally up to M7. M7 keeps the common adjustment, since it carries
# 640 broadcast risers over each tile column, about 60% of its free tracks,
# and the route hook holds the risers to M6 and M7. A larger reserve on M7
# left the global router less room than the risers need, so it sent those
# of the outer pin slices down the channels between the columns, and they
# overflowed the channel corners where they turned towards their pins.
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
puts "route: global route"
file delete $report_dir/5_congestion.rpt $report_dir/5_congestion_repaired.rpt
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: timing on global routes, before repair"
report_worst_slack -max
report_worst_slack -min

# Repair slew and timing on global routes, then legalize and update the routes
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repaired.rpt

# Route all nets again, since the incremental route leaves the repairs'
# overflow in the south margin, which a full route nearly clears
file delete $report_dir/5_congestion_final.rpt
global_route -congestion_report_file $report_dir/5_congestion_final.rpt -congestion_iterations 200 -allow_congestion -verbose
set overflow 0
if {[file exists $report_dir/5_congestion_final.rpt]} {
  set channel [open $report_dir/5_congestion_final.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> count]} {
      incr overflow $count
    }
  }
  close $channel
}
puts "route: $overflow tracks of overflow left, see $report_dir/5_congestion_final.rpt"

# Stop on overflow, which would leave the detailed router to clear it. A few
# tracks over the adjusted capacity, where the layer adjustments leave free
# tracks, are left to the detailed router, whose result the final stage
# checks for shorts and spacing faults.
if {$overflow > $groute_overflow_allowed} {
  error "route: global routing ends with $overflow tracks of overflow, more than $groute_overflow_allowed"
} elseif {$overflow > 0} {
  puts "route: $overflow tracks of overflow left to the detailed router, at most $groute_overflow_allowed allowed"
}
estimate_parasitics -global_routing
puts "route: timing on global routes, after repair"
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
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cells route
write_db $build_dir/5_groute.odb
puts "route: wrote $build_dir/5_groute.odb"
