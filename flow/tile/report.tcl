# Tile timing report

source $::env(FLOW_DIR)/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Load the placed tile in one mode
set mode $::env(MODE)
set report_file $build_dir/reports/$::env(REPORT_SOURCE)_$mode.rpt
file mkdir [file dirname $report_file]
log_begin $report_file
read_db $build_dir/$::env(REPORT_SOURCE).odb
source $::env(FLOW_DIR)/common/platform.tcl
read_sdc $::env(CONSTRAINTS_DIR)/saf_tile_$mode.sdc
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
puts "report: $::env(REPORT_SOURCE), mode $mode, corner $corner, estimated wires"

# Summary
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input fanout} -digits 1

# Enable path, from advance to the clock gate enables
set enables [get_pins -of_objects [get_cells -filter {ref_name =~ ICG*}] -filter {direction == input && name == ENA}]
puts "report: enable path, advance to [llength $enables] clock gate enables"
report_checks -path_delay max -from [get_ports advance] -to $enables -fields {slew cap fanout} -digits 1

# Broadcast path, from the trunk into the middle registers
puts "report: broadcast path"
report_checks -path_delay max -from [get_ports bcast_in*] -fields {slew cap fanout} -digits 1

# Hold
report_checks -path_delay min -group_path_count 5 -format end

# Area and cell mix
report_design_area
set cell_count 0
set slvt_count 0
set spare_count 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match TAPCELL* $master]} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    incr spare_count
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_count
  }
}
puts [format "report: %d cells without taps, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts "report: $spare_count spare cells, not counted above"
log_end
puts "report: wrote $report_file"
