# Flat timing of one corner and mode

# Take the inputs from the environment, where the check's driver sets them
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Keep every figure local, because the constraints set global variables of their own
proc time_flat {} {
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set clocks [setting FLAT_CLOCKS]
  set top_netlist [setting FLAT_TOP_NETLIST]
  set tile_netlist [setting FLAT_TILE_NETLIST]
  set top_spef [setting FLAT_TOP_SPEF]
  set tile_spef [setting FLAT_TILE_SPEF]
  set constraints_dir [setting FLAT_CONSTRAINTS]
  set result_file [setting FLAT_RESULT]
  set report_file [setting FLAT_REPORT]
  set sdc_file $constraints_dir/saf_top_$mode.sdc
  foreach file [concat $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] {
    if {![file isfile $file]} {
      puts "flat_timing: FAIL, missing input $file"
      exit 1
    }
  }
  set results [open $result_file w]

  # Read the cell libraries of the corner
  # The event memory has a typical view only, which the constraints derate.
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        puts "flat_timing: FAIL, no $group $vt library at corner $corner"
        exit 1
      }
      read_liberty [lindex $matches 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib

  # Link the top over the tile's own netlist
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design saf_top
  set tiles [get_cells -filter "ref_name == saf_tile" *]
  puts "flat_timing: $corner $mode, [llength $tiles] tiles linked"
  if {[llength $tiles] != 16} {
    puts "flat_timing: FAIL, [llength $tiles] tile instances in place of 16"
    exit 1
  }

  # Read each level's parasitics, the tile's once for every instance
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$tile_spef ne ""} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  }
  puts $results "parasitics [expr {$top_spef ne "" && $tile_spef ne ""}]"

  # Count the drivers that the parasitics miss
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  set unannotated 0
  set partial 0
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
  regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
  puts $results "annotation $unannotated $partial"
  puts "flat_timing: $corner $mode, $unannotated drivers without parasitics, $partial in part"

  # Apply the mode's constraints
  # Port budgets count from the mean clock arrival once the tree is built,
  # as at sign-off, so the constraints must see it built.
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Report setup and hold
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts $results "setup_wns $setup"
  puts $results "setup_tns [total_negative_slack -max]"
  puts $results "hold_wns $hold"
  puts $results "hold_tns [total_negative_slack -min]"
  puts [format "flat_timing: %s %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner $mode $setup $hold]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report_file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
  report_clock_skew -setup -digits 1 >> $report_file

  # Measure the late clock arrival at every register
  # The late derate of the constraints applies to the clock network, so the
  # arrivals are the derated insertion delay.
  set clocked 0
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arrivals {}
    set unclocked 0
    set pins [all_registers -clock $clock -clock_pins]
    incr clocked [llength $pins]
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unclocked
        continue
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals]} {
      set sorted [lsort -real $arrivals]
      puts $results "latency_$name [lindex $sorted 0] [lindex $sorted end] [llength $arrivals] $unclocked"
      puts [format "flat_timing: %s %s, clock %s latency %.1f to %.1f ps at %d pins, %d pins without it" \
        $corner $mode $name [lindex $sorted 0] [lindex $sorted end] [llength $arrivals] $unclocked]
    } else {
      puts $results "latency_$name 0 0 0 $unclocked"
    }
  }

  # Count the registers that no clock reaches
  set registers [llength [all_registers -clock_pins]]
  puts $results "unclocked_registers [expr {$registers - $clocked}]"
  puts "flat_timing: $corner $mode, [expr {$registers - $clocked}] of $registers registers reached by no clock"
  close $results
}

# Stop with the error and its place, which the tool would otherwise only print
if {[catch time_flat message]} {
  puts "flat_timing: FAIL, $message"
  puts $::errorInfo
  exit 1
}
