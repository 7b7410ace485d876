# Tile clock tree

source $::env(FLOW_DIR)/tile/settings.tcl
source $::env(FLOW_DIR)/tile/backend_settings.tcl
source $::env(FLOW_DIR)/tile/clock_report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Load the placed tile at both corners
read_db $build_dir/4_place.odb
source $::env(FLOW_DIR)/tile/corners.tcl
read_sdc $::env(TILE_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree below the RTL's clock gates, and copy none of them
puts "cts: building the tree"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones
report_cts

# Re-stitch the scan chains along the built tree, so that each shift hop
# stays below one clock gate and leaf where it can. Stitched by location
# alone, nearly every hop crossed between gate branches and took a hold
# buffer at the fast corner.
source $::env(FLOW_DIR)/common/scan_reorder.tcl
reorder_scan_chains $scan_chain_count $scan_gate_penalty

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
estimate_parasitics -placement
puts "cts: timing after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_arrivals cts

# Repair setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_margin

# Write the layout before hold repair, for the hold repair report
write_def $build_dir/5_prehold.def

# Repair hold with room for more buffers than the default share, since the
# ports' paths need many
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the timing of both corners
estimate_parasitics -placement
report_clock_arrivals cts
foreach corner {SS FF} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  set mean [mean_clock_arrival clk $corner]
  puts [format "cts: mean clock arrival at the registers, %s: %.1f ps" $corner $mean]
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"
