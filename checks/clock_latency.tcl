# Tile clock insertion delay at one corner

# Take the inputs from the environment, where the report's driver sets them
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "clock_latency: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Keep every figure local, because the constraints set global variables of their own
proc measure_latency {} {
  set corner [setting LATENCY_CORNER]
  set netlist [setting LATENCY_NETLIST]
  set spef [setting LATENCY_SPEF]
  set sdc_file [setting LATENCY_SDC]
  set result_file [setting LATENCY_RESULT]
  foreach file [concat $netlist $spef $sdc_file] {
    if {![file isfile $file]} {
      puts "clock_latency: FAIL, missing input $file"
      exit 1
    }
  }

  # Read the cell libraries of the corner
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        puts "clock_latency: FAIL, no $group $vt library at corner $corner"
        exit 1
      }
      read_liberty [lindex $matches 0]
    }
  }

  # Read the tile with its parasitics and constraints
  read_verilog $netlist
  link_design saf_tile
  if {$spef ne ""} {
    read_spef $spef
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # Take the derate off, so that the top applies its own
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Measure the clock arrival at the registers and the clock gates
  set results [open $result_file w]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set groups [list registers [all_registers -clock_pins] \
    gates [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]]
  foreach {group pins} $groups {
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
        continue
      }
      lappend arrivals $arrival
    }
    set count [llength $arrivals]
    if {$count} {
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
      puts $results [list $group $count $unclocked [lindex $sorted 0] $mean [lindex $sorted end]]
      puts [format "clock_latency: %s %s, %d pins, %.1f / %.1f / %.1f ps, %d without arrival" \
        $corner $group $count [lindex $sorted 0] $mean [lindex $sorted end] $unclocked]
    } else {
      puts $results [list $group 0 $unclocked 0 0 0]
    }
  }
  close $results
}

# Stop with the error and its place, which the tool would otherwise only print
if {[catch measure_latency message]} {
  puts "clock_latency: FAIL, $message"
  puts $::errorInfo
  exit 1
}
