# Tile input arrival report

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc fail {message} {
  puts "tile_arrival: FAIL, $message"
  exit 1
}

proc note {message} {
  puts "tile_arrival: $message"
}

proc require {files} {
  foreach file $files {
    if {![file isfile $file]} {
      fail "missing input $file"
    }
  }
}

# Read the kit's cell views at one corner
proc read_cells {corner} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        fail "no $group $vt library at $corner"
      }
      read_liberty [lindex $matches 0]
    }
  }
}

proc valid_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# The earliest and latest arrival at a set of pins, over both edges
proc pin_window {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {[valid_time $early] && ($earliest eq "" || $early < [lindex $earliest 0])} {
        set earliest [list $early [get_full_name $pin]]
      }
      if {[valid_time $late] && ($latest eq "" || $late > [lindex $latest 0])} {
        set latest [list $late [get_full_name $pin]]
      }
    }
  }
  return [list $earliest $latest]
}

# Time the routed top over the tile's views and keep what each tile sees
proc measure_top {corner groups} {
  set netlist [setting TILE_ARRIVAL_TOP_NETLIST]
  set spef [setting TILE_ARRIVAL_TOP_SPEF]
  set sdc [setting TILE_ARRIVAL_SDC]
  set lefs [setting TILE_ARRIVAL_LEFS]
  set libs [setting TILE_ARRIVAL_LIBS]
  require [concat $netlist $spef $sdc $lefs $libs]
  read_cells $corner
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  note "reading $netlist"
  read_verilog $netlist
  link_design saf_top
  read_spef $spef
  set ::clock_tree_built 1
  note "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  set tiles [get_cells -quiet -filter "ref_name == saf_tile" *]
  if {![llength $tiles]} {
    fail "no saf_tile instance in $netlist"
  }
  note "[llength $tiles] tiles"

  # Read each tile's clock pin and the window of each pin group
  set measured [dict create]
  foreach tile $tiles {
    set name [get_full_name $tile]
    set clock_pin [get_pins $name/clk]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![valid_time $early] || ![valid_time $late]} {
      fail "no clock arrival at $name/clk"
    }
    set slew [get_property $clock_pin slew_max_rise]
    dict set measured $name clock [list $early $late $slew]
    foreach {group patterns} $groups {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $name / $pattern}]]
      if {![llength $pins]} {
        fail "pin group $group ($patterns) matches no pin of $name"
      }
      lassign [pin_window $pins] earliest latest
      if {$earliest eq "" || $latest eq ""} {
        fail "no data arrival at the $group pins of $name"
      }
      dict set measured $name group $group [list [llength $pins] $earliest $latest]
    }
  }

  # Worst slack into each pin group over the tiles' views
  foreach {group patterns} $groups {
    set pins {}
    foreach tile $tiles {
      lappend pins {*}[get_pins -quiet [lmap pattern $patterns {string cat [get_full_name $tile] / $pattern}]]
    }
    foreach {side delay_type} {hold min setup max} {
      set path [lindex [find_timing_paths -to $pins -path_delay $delay_type] 0]
      dict set measured slack $group $side [expr {$path eq "" ? "-" : [format %.1f [expr {[$path slack] * 1e12}]]}]
    }
  }
  return $measured
}

# Time the routed tile alone from its clock pin, and its port drivers
proc measure_tile {corner groups slews} {
  set netlist [setting TILE_ARRIVAL_TILE_NETLIST]
  set spef [setting TILE_ARRIVAL_TILE_SPEF]
  set sdc [setting TILE_ARRIVAL_TILE_SDC]
  require [list $netlist $spef $sdc]
  read_cells $corner
  note "reading $netlist"
  read_verilog $netlist
  link_design saf_tile
  read_spef $spef
  set ::clock_tree_built 1
  note "reading $sdc"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Take the mean insertion at the slews that the tiles' clock pins see
  set insertion [dict create]
  set sorted [lsort -real $slews]
  set mean_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  foreach {label slew} [list min [lindex $sorted 0] mean $mean_slew max [lindex $sorted end]] {
    set_input_transition $slew [get_ports clk]
    set value [mean_clock_arrival clk]
    if {$value == 0.0} {
      fail "no clock arrival at the tile's registers"
    }
    dict set insertion $label [list $slew $value]
    note [format "tile mean insertion %.1f ps at a clock slew of %.1f ps (%s over the tiles)" $value $slew $label]
  }
  set_input_transition $mean_slew [get_ports clk]

  # Find what the tile's own port driver adds to each group, at the ports' loads
  set drivers [dict create]
  foreach {group patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      fail "pin group $group ($patterns) matches no port of saf_tile"
    }
    set loads {}
    foreach port $ports {
      set net [get_nets -quiet [get_full_name $port]]
      if {$net eq ""} {
        fail "no net named after the port [get_full_name $port]"
      }
      lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    lassign [pin_window $loads] before_early before_late
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ports
    lassign [pin_window $loads] after_early after_late
    if {$before_early eq "" || $after_early eq ""} {
      fail "no arrival at the $group ports of saf_tile"
    }
    dict set drivers $group [list [expr {[lindex $after_early 0] - [lindex $before_early 0]}] \
      [expr {[lindex $after_late 0] - [lindex $before_late 0]}]]
  }
  return [list $insertion $drivers]
}

proc write_report {} {
  set corner [setting TILE_ARRIVAL_CORNER]
  set step [setting TILE_ARRIVAL_STEP]
  set groups [setting TILE_ARRIVAL_GROUPS]
  set handoff [setting TILE_ARRIVAL_MEASURED]

  # The top's step hands its figures to the tile's step in a file
  if {$step eq "top"} {
    set measured [measure_top $corner $groups]
    set channel [open $handoff w]
    puts $channel $measured
    close $channel
    note "wrote $handoff"
    return
  }
  require [list $handoff]
  set channel [open $handoff]
  set measured [read $channel]
  close $channel
  set tiles [lsort -dictionary [lsearch -all -inline -not -regexp [dict keys $measured] {^slack$}]]
  set slews [lmap tile $tiles {lindex [dict get $measured $tile clock] 2}]
  lassign [measure_tile $corner $groups $slews] insertion drivers
  set internal [lindex [dict get $insertion mean] 1]
  set insertion_spread [expr {max(abs([lindex [dict get $insertion min] 1] - $internal), \
    abs([lindex [dict get $insertion max] 1] - $internal))}]

  # Each tile's reference, clock pin's mean of early and late plus the internal mean
  set references [dict create]
  foreach tile $tiles {
    lassign [dict get $measured $tile clock] early late
    dict set references $tile [expr {($early + $late) / 2 + $internal}]
  }
  set reference_values [lsort -real [dict values $references]]

  set lines {}
  lappend lines "Tile input arrivals on the routed top, corner $corner, [setting TILE_ARRIVAL_SDC], against each tile's own reference"
  lappend lines [format "Reference: the mean of early and late arrival at the tile's clk pin, plus the tile's mean insertion %.1f ps" $internal]
  lappend lines [format "  (mean over its registers, [setting TILE_ARRIVAL_TILE_SDC], clock slew %.1f ps; %.1f ps apart over the tiles' slews)" \
    [lindex [dict get $insertion mean] 0] $insertion_spread]
  lappend lines [format "  References over the %d tiles: %.1f to %.1f ps" [llength $tiles] [lindex $reference_values 0] [lindex $reference_values end]]
  lappend lines "Times in ps. Earliest is the earliest arrival at any pin of the group less that tile's reference, taken over every tile;"
  lappend lines "latest the same for the latest arrival. Driver is what the tile's own BUFx4 port driver adds at this corner (early, late)."
  lappend lines "Row is the tile row, 0 nearest the south edge. Hold and setup are the worst slack into the pins over the tiles' views."
  lappend lines ""
  lappend lines [format "%-11s %5s | %9s %-6s %8s %8s %8s %8s | %9s %-6s | %6s %6s | %7s %7s" group pins earliest tile row0 row1 row2 row3 \
    latest tile "drv e" "drv l" hold setup]
  foreach {group patterns} $groups {
    set earliest ""
    set latest ""
    set rows [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach tile $tiles {
      lassign [dict get $measured $tile group $group] count early_pair late_pair
      set reference [dict get $references $tile]
      set early [expr {[lindex $early_pair 0] - $reference}]
      set late [expr {[lindex $late_pair 0] - $reference}]
      regexp {g_tile\\?\[([0-9]+)\\?\]} $tile -> index
      dict lappend rows [expr {$index % 4}] $early
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early $index]
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $index]
      }
    }
    set row_minimum [lmap row {0 1 2 3} {format %.1f [tcl::mathfunc::min {*}[dict get $rows $row]]}]
    lassign [dict get $drivers $group] driver_early driver_late
    lappend lines [format "%-11s %5d | %9.1f %-6s %8s %8s %8s %8s | %9.1f %-6s | %6.1f %6.1f | %7s %7s" $group $count \
      [lindex $earliest 0] "t[lindex $earliest 1]" {*}$row_minimum [lindex $latest 0] "t[lindex $latest 1]" \
      $driver_early $driver_late [dict get $measured slack $group hold] [dict get $measured slack $group setup]]
  }
  lappend lines ""
  lappend lines "Tile clock pins"
  lappend lines [format "%-8s %8s %8s %8s %10s" tile early late slew reference]
  foreach tile $tiles {
    lassign [dict get $measured $tile clock] early late slew
    regexp {g_tile\\?\[([0-9]+)\\?\]} $tile -> index
    lappend lines [format "%-8s %8.1f %8.1f %8.1f %10.1f" "t$index" $early $late $slew [dict get $references $tile]]
  }

  set report [open [setting TILE_ARRIVAL_REPORT] w]
  foreach line $lines {
    puts $report $line
    note $line
  }
  close $report
  note "wrote [setting TILE_ARRIVAL_REPORT]"
}

if {[catch write_report message]} {
  puts "tile_arrival: FAIL, $message"
  exit 1
}
