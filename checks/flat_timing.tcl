# Flat timing of one corner and mode

# Take the inputs from the environment, where the check's driver sets them
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Report a clock's late arrival at the tiles' registers and at the top's own
# (SRAM clock pins among them) apart, for the clock budget's split. These
# lines inform only; the check's verdict reads the whole spread.
proc report_latency_split {corner mode clock pins} {
  set tile {}
  set top {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
    if {[string match {g_tile\[*} [get_full_name $pin]]} {
      lappend tile $arrival
    } else {
      lappend top $arrival
    }
  }
  foreach part {tile top} label {"tile registers" "top's own registers"} {
    set values [set $part]
    if {![llength $values]} {
      puts "flat_timing: $corner $mode, clock $clock reaches no $label"
      continue
    }
    set sorted [lsort -real $values]
    puts [format "flat_timing: %s %s, clock %s at the %s %.1f to %.1f ps (%.1f ps apart) at %d pins" \
      $corner $mode $clock $label [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] [llength $values]]
  }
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
  # The port budgets count from the mean clock arrival at the registers once
  # the tree is built. The sign-off times the top on the tile's views, so it
  # takes that mean and its reference pin from the top's own registers, the
  # tiles' registers, the SRAMs and the clock gates left out. Disable each
  # tile's clock root while the constraints choose the pin, to read the same.
  if {$clocks eq "ideal"} {
    read_sdc $sdc_file
  } else {
    set ::clock_tree_built 1
    set tile_names [lmap tile $tiles {get_full_name $tile}]
    set roots {}
    foreach name $tile_names {
      set tile_roots {}
      set net [get_nets -quiet $name/clk]
      if {[llength $net]} {
        set tile_roots [get_pins -quiet -of_objects $net -filter "direction == input"]
      }
      if {![llength $tile_roots]} {
        puts "flat_timing: FAIL, no clock root inside $name"
        exit 1
      }
      lappend roots {*}$tile_roots
    }
    set_disable_timing $roots
    read_sdc $sdc_file

    # Make sure that no tile register kept its clock
    set clocked 0
    foreach pin [all_registers -clock_pins] {
      if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
          incr clocked
        }
      }
    }
    if {$clocked} {
      puts "flat_timing: FAIL, $clocked tile registers kept their clock while the reference was chosen"
      exit 1
    }
    set reference_mean [mean_clock_arrival clk]
    unset_disable_timing $roots
    set_propagated_clock [all_clocks]

    # Read back the reference pin that the constraints took
    set constraints_file [file rootname $report_file].sdc
    write_sdc $constraints_file
    set channel [open $constraints_file]
    set text [read $channel]
    close $channel
    set references {}
    foreach {-> clock pin} [regexp -all -line -inline {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
      dict set references $clock $pin 1
    }
    if {![dict exists $references clk] || [dict size [dict get $references clk]] != 1} {
      puts "flat_timing: FAIL, the port budgets of clk have no single reference pin in $constraints_file"
      exit 1
    }
    set reference [lindex [dict keys [dict get $references clk]] 0]
    set pin [get_pins $reference]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $results "reference_clk $reference_mean $early $late $reference"
    puts [format "flat_timing: %s %s, clk reference %.1f ps, pin %s at %.1f ps early and %.1f ps late" \
      $corner $mode $reference_mean $reference $early $late]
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

  # Report hold from the lane and trigger ports
  foreach {group ports} {lane_data lane_data* lane_frame lane_frame lane_valid lane_valid trig trig} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -from [get_ports $ports] -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      puts $results "port_hold_$group none"
      continue
    }
    puts $results "port_hold_$group $worst $endpoint"
    puts [format "flat_timing: %s %s, hold from %s %.1f ps at %s" $corner $mode $group $worst $endpoint]
  }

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
      report_latency_split $corner $mode $name $pins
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
