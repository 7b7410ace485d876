# Paths of a metal-only change, before and after

# Read the inputs from the environment
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "eco_paths: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}
set corner [setting ECO_CORNER]
set top_netlist [setting ECO_TOP_NETLIST]
set top_spef [setting ECO_TOP_SPEF]
set tile_view [setting ECO_TILE_VIEW]
set spares_report [setting ECO_SPARES_REPORT]
set report_file [setting ECO_PATH_REPORT]
set sdc_file [setting ECO_SDC]
foreach file [list $top_netlist $top_spef $tile_view $spares_report $sdc_file] {
  if {![file isfile $file]} {
    puts "eco_paths: FAIL, missing input $file"
    exit 1
  }
}

# Read the corner's libraries and the tile's timing view, and link the top
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $matches]} {
      puts "eco_paths: FAIL, no $group $vt library at corner $corner"
      exit 1
    }
    read_liberty [lindex $matches 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $tile_view
read_verilog $top_netlist
link_design saf_top
read_spef $top_spef
set ::clock_tree_built 1
read_sdc $sdc_file

# Take the moved pins and the used spares from the change's report
set pins {}
set spares {}
set channel [open $spares_report]
foreach line [split [read $channel] \n] {
  if {[regexp {^moved (\S+)/(\S+) } $line -> inst pin]} {
    lappend pins [list $inst $pin]
  } elseif {[regexp {^(spare_\S+)\s+\S+\s+[0-9.]+\s+[0-9.]+} $line -> name]} {
    lappend spares $name
  }
}
close $channel
if {![llength $pins]} {
  puts "eco_paths: FAIL, no moved pins in $spares_report"
  exit 1
}

# Report the worst setup and hold through each moved pin and each used spare
# that the netlist has connected
set output [open $report_file w]
puts $output "corner $corner, [file tail $top_netlist]"
puts $output [format "%-44s %10s %10s" through setup_ps hold_ps]
proc worst {through delay} {
  set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
set reported 0
foreach entry $pins {
  lassign $entry inst pin
  set found [get_pins -quiet "[string map {\\ \\\\ [ \\[ ] \\]} $inst]/$pin"]
  if {![llength $found]} {
    puts "eco_paths: FAIL, no pin $inst/$pin in $top_netlist"
    exit 1
  }
  puts $output [format "%-44s %10s %10s" "$inst/$pin" [worst $found max] [worst $found min]]
  incr reported
}
foreach name $spares {
  set outputs [get_pins -quiet -filter "direction == output" $name/*]
  set connected {}
  foreach pin $outputs {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      lappend connected $pin
    }
  }
  if {![llength $connected]} {
    puts $output [format "%-44s %10s %10s" "$name (unused here)" - -]
    continue
  }
  puts $output [format "%-44s %10s %10s" $name [worst $connected max] [worst $connected min]]
  incr reported
}
puts $output [format "%-44s %10.1f %10.1f" "whole top" \
  [expr {[worst_slack -max] * 1.0}] [expr {[worst_slack -min] * 1.0}]]
close $output
puts "eco_paths: $corner, $reported points reported in $report_file"
