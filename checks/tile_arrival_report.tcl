# Tile pin arrival report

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

# Keep the earlier or later of a {time pin} pair and a new time
proc keep {pair value pin order} {
  if {$pair eq "" || ($order eq "min" && $value < [lindex $pair 0]) || ($order eq "max" && $value > [lindex $pair 0])} {
    return [list $value [get_full_name $pin]]
  }
  return $pair
}

# The earliest and latest arrival at a set of pins, over both edges
proc pin_window {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {[valid_time $early]} {
        set earliest [keep $earliest $early $pin min]
      }
      if {[valid_time $late]} {
        set latest [keep $latest $late $pin max]
      }
    }
  }
  return [list $earliest $latest]
}

# Tell whether a pin drives nothing in the top
proc unloaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] == 0}]
}

# The earliest setup and latest hold requirement at a set of pins, as
# arrival plus or less slack on each edge. With strict set, every pin that
# drives something must have both.
proc pin_requirements {pins group tile strict} {
  set setup ""
  set hold ""
  set unused 0
  foreach pin $pins {
    if {[unloaded $pin]} {
      incr unused
      continue
    }
    set found {}
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set late_slack [get_property $pin slack_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      set early_slack [get_property $pin slack_min_$edge]
      if {[valid_time $late] && [valid_time $late_slack]} {
        set setup [keep $setup [expr {$late + $late_slack}] $pin min]
        lappend found setup
      }
      if {[valid_time $early] && [valid_time $early_slack]} {
        set hold [keep $hold [expr {$early - $early_slack}] $pin max]
        lappend found hold
      }
    }
    foreach side {setup hold} {
      if {$strict && $side ni $found} {
        fail "no $side path from [get_full_name $pin] ($group of $tile)"
      }
    }
  }
  return [list $setup $hold $unused]
}

# Worst slack at a set of pins, from the pins' own slack
proc pin_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    if {[valid_time $value] && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# The tile's pins of one group, all of one direction
proc group_pins {tile group patterns} {
  set pins [get_pins -quiet [lmap pattern $patterns {string cat $tile / $pattern}]]
  if {![llength $pins]} {
    fail "pin group $group ($patterns) matches no pin of $tile"
  }
  set directions [lsort -unique [lmap pin $pins {get_property $pin direction}]]
  if {$directions ni {input output}} {
    fail "pin group $group of $tile has pins of directions $directions"
  }
  return [list $directions $pins]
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
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    fail "no clock clk in $sdc"
  }
  set measured [dict create period [get_property $clock period]]

  # Read each tile's clock pin and the arrival window of each input group
  foreach tile $tiles {
    set name [get_full_name $tile]
    set clock_pin [get_pins $name/clk]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![valid_time $early] || ![valid_time $late]} {
      fail "no clock arrival at $name/clk"
    }
    set slew [get_property $clock_pin slew_max_rise]
    dict set measured tiles $name clock [list $early $late $slew]
    foreach {group patterns} $groups {
      lassign [group_pins $name $group $patterns] direction pins
      dict set measured direction $group $direction
      lassign [pin_window $pins] earliest latest
      if {$earliest eq "" || $latest eq ""} {
        fail "no data arrival at the $group pins of $name"
      }
      if {$direction eq "input"} {
        lassign [pin_requirements $pins $group $name 0] setup hold
        dict set measured tiles $name group $group [list [llength $pins] $earliest $latest $hold $setup]
      } else {
        dict set measured tiles $name arrival $group [list $earliest $latest]
      }
    }
  }

  # Worst slack at each group over the tiles' views, with the top's uncertainty
  foreach {group patterns} $groups {
    set pins {}
    foreach tile $tiles {
      lappend pins {*}[lindex [group_pins [get_full_name $tile] $group $patterns] 1]
    }
    if {[dict get $measured direction $group] eq "input"} {
      foreach {side delay_type} {hold min setup max} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay_type] 0]
        dict set measured slack $group $side [expr {$path eq "" ? "-" : [format %.1f [expr {[$path slack] * 1e12}]]}]
      }
    } else {
      foreach side {hold setup} {
        dict set measured slack $group $side [pin_slack $pins $side]
      }
    }
  }

  # Take the requirements at the output groups without the top's clock
  # uncertainty, because the tile's own constraints apply theirs to the
  # same paths.
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  foreach tile $tiles {
    set name [get_full_name $tile]
    foreach {group patterns} $groups {
      lassign [group_pins $name $group $patterns] direction pins
      if {$direction eq "output"} {
        lassign [pin_requirements $pins $group $name 1] setup hold unused
        dict set measured tiles $name group $group \
          [list [llength $pins] $hold $setup $unused {*}[dict get $measured tiles $name arrival $group]]
      }
    }
  }

  # Need a requirement at each output group in some tile
  foreach {group patterns} $groups {
    if {[dict get $measured direction $group] ne "output"} {
      continue
    }
    set used [lmap tile $tiles {
      if {[lindex [dict get $measured tiles [get_full_name $tile] group $group] 1] eq ""} continue
      set tile
    }]
    if {![llength $used]} {
      fail "no path from the $group pins of any tile"
    }
  }
  return $measured
}

# Time the routed tile alone from its clock pin, and its port drivers
proc measure_tile {corner groups directions slews} {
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

  # Find what the tile's own port driver adds to each input group, at the ports' loads
  set drivers [dict create]
  foreach {group patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      fail "pin group $group ($patterns) matches no port of saf_tile"
    }
    if {[dict get $directions $group] eq "output"} {
      continue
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

# Keep the earlier or later of a {time tile} pair and a new time
proc keep_tile {pair value index order} {
  if {$pair eq "" || ($order eq "min" && $value < [lindex $pair 0]) || ($order eq "max" && $value > [lindex $pair 0])} {
    return [list $value $index]
  }
  return $pair
}

proc lookup {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc figure {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

proc tile_index {tile} {
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} $tile -> index]} {
    fail "no tile index in the instance name $tile"
  }
  return $index
}

# Need a number from the top's step for every tile and group
proc check_handoff {measured groups handoff} {
  foreach key {period tiles direction slack} {
    if {![dict exists $measured $key]} {
      fail "$handoff has no $key"
    }
  }
  if {![valid_time [dict get $measured period]]} {
    fail "$handoff has no clock period"
  }
  dict for {tile facts} [dict get $measured tiles] {
    set values [lrange [dict get $facts clock] 0 2]
    foreach {group patterns} $groups {
      if {![dict exists $facts group $group]} {
        fail "$handoff has no $group figures for $tile"
      }
      set figures [dict get $facts group $group]
      if {[llength $figures] != 6 && [llength $figures] != 5} {
        fail "$handoff has [llength $figures] figures for $group of $tile"
      }
      foreach figure $figures {
        # Leave out a requirement that a tile's pins have none of
        if {[llength $figure] == 2 || [llength $figure] == 1} {
          lappend values [lindex $figure 0]
        }
      }
    }
    foreach value $values {
      if {![valid_time $value]} {
        fail "unreadable figure '$value' for $tile in $handoff"
      }
    }
  }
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
  if {[catch {dict size $measured}]} {
    fail "$handoff is not a figure list"
  }
  check_handoff $measured $groups $handoff
  set period [dict get $measured period]
  set directions [dict get $measured direction]
  set tiles [lsort -dictionary [dict keys [dict get $measured tiles]]]
  set slews [lmap tile $tiles {lindex [dict get $measured tiles $tile clock] 2}]
  lassign [measure_tile $corner $groups $directions $slews] insertion drivers
  set internal [lindex [dict get $insertion mean] 1]
  set insertion_spread [expr {max(abs([lindex [dict get $insertion min] 1] - $internal), \
    abs([lindex [dict get $insertion max] 1] - $internal))}]

  # Each tile's reference, clock pin's mean of early and late plus the internal mean
  set references [dict create]
  foreach tile $tiles {
    lassign [dict get $measured tiles $tile clock] early late
    dict set references $tile [expr {($early + $late) / 2 + $internal}]
  }
  set reference_values [lsort -real [dict values $references]]

  set lines {}
  lappend lines "Tile pin arrivals on the routed top [setting TILE_ARRIVAL_TOP_NETLIST], corner $corner, [setting TILE_ARRIVAL_SDC],"
  lappend lines "against each tile's own reference"
  lappend lines [format "Reference: the mean of early and late arrival at the tile's clk pin, plus the tile's mean insertion %.1f ps" $internal]
  lappend lines [format "  (mean over its registers, [setting TILE_ARRIVAL_TILE_SDC], clock slew %.1f ps; %.1f ps apart over the tiles' slews)" \
    [lindex [dict get $insertion mean] 0] $insertion_spread]
  lappend lines [format "  References over the %d tiles: %.1f to %.1f ps" [llength $tiles] [lindex $reference_values 0] [lindex $reference_values end]]
  lappend lines [format "Clock period %.1f ps" $period]
  lappend lines "Times in ps, each less that tile's reference and taken over every tile. Row is the tile row, 0 nearest the south edge."
  lappend lines ""
  lappend lines "Inputs"
  lappend lines "Earliest and latest are the earliest and latest arrival at any pin of the group. Driver is what the tile's own BUFx4"
  lappend lines "port driver adds at this corner (early, late). Hold and setup are the worst slack at the pins over the tiles' views,"
  lappend lines "and hold req and setup req the latest hold and the earliest setup requirement of the views at the pins, all with the"
  lappend lines "top's clock uncertainty, which equals the tile's own."
  lappend lines [format "%-11s %5s | %9s %-6s %8s %8s %8s %8s | %9s %-6s | %6s %6s | %7s %7s | %8s %9s" group pins earliest tile row0 row1 row2 row3 \
    latest tile "drv e" "drv l" hold setup "hold req" "setup req"]
  foreach {group patterns} $groups {
    if {[dict get $directions $group] ne "input"} {
      continue
    }
    set extremes [dict create]
    set rows [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach tile $tiles {
      lassign [dict get $measured tiles $tile group $group] count early_pair late_pair hold_pair setup_pair
      set reference [dict get $references $tile]
      set index [tile_index $tile]
      foreach {name pair order} [list earliest $early_pair min latest $late_pair max hold $hold_pair max setup $setup_pair min] {
        if {$pair ne ""} {
          dict set extremes $name [keep_tile [lookup $extremes $name ""] [expr {[lindex $pair 0] - $reference}] $index $order]
        }
      }
      dict lappend rows [expr {$index % 4}] [expr {[lindex $early_pair 0] - $reference}]
    }
    set row_minimum [lmap row {0 1 2 3} {format %.1f [tcl::mathfunc::min {*}[dict get $rows $row]]}]
    lassign [dict get $drivers $group] driver_early driver_late
    lassign [lmap name {earliest latest hold setup} {lookup $extremes $name {- -}}] earliest latest hold setup
    lappend lines [format "%-11s %5d | %9.1f %-6s %8s %8s %8s %8s | %9.1f %-6s | %6.1f %6.1f | %7s %7s | %8s %9s" $group $count \
      [lindex $earliest 0] "t[lindex $earliest 1]" {*}$row_minimum [lindex $latest 0] "t[lindex $latest 1]" \
      $driver_early $driver_late [dict get $measured slack $group hold] [dict get $measured slack $group setup] \
      [figure [lindex $hold 0]] [figure [lindex $setup 0]]]
  }

  # Outputs, as the latest hold and the earliest setup requirement
  lappend lines ""
  lappend lines "Outputs"
  lappend lines "Hold req is the latest time at which the top's paths from any pin of the group may first change, and setup req the"
  lappend lines "earliest time by which they must settle, counted from the reference at the launching edge. Both are taken with the"
  lappend lines "top's clock uncertainty set to 0, since the tile's own constraints apply 30 ps for setup and 10 ps for hold to these"
  lappend lines "paths. They leave the tile an output delay of -(hold req) for -min and of the period less setup req for -max (min out,"
  lappend lines "max out). Hold and setup are the worst slack at the pins, with the top's uncertainty. Earliest and latest are the"
  lappend lines "arrivals at the pins from the tiles' views. Unused counts the pins, over all tiles, that drive nothing in the top and"
  lappend lines "so have no requirement."
  lappend lines [format "%-11s %5s | %9s %-6s %8s %8s %8s %8s | %9s %-6s | %7s %7s | %7s %7s | %8s %8s | %6s" group pins "hold req" tile row0 row1 row2 row3 \
    "setup req" tile "min out" "max out" hold setup earliest latest unused]
  foreach {group patterns} $groups {
    if {[dict get $directions $group] ne "output"} {
      continue
    }
    set extremes [dict create]
    set rows [dict create 0 {} 1 {} 2 {} 3 {}]
    set unused_pins 0
    foreach tile $tiles {
      lassign [dict get $measured tiles $tile group $group] count hold_pair setup_pair unused early_pair late_pair
      incr unused_pins $unused
      set reference [dict get $references $tile]
      set index [tile_index $tile]
      foreach {name pair order} [list earliest $early_pair min latest $late_pair max hold $hold_pair max setup $setup_pair min] {
        if {$pair ne ""} {
          dict set extremes $name [keep_tile [lookup $extremes $name ""] [expr {[lindex $pair 0] - $reference}] $index $order]
        }
      }
      if {$hold_pair ne ""} {
        dict lappend rows [expr {$index % 4}] [expr {[lindex $hold_pair 0] - $reference}]
      }
    }
    set row_maximum [lmap row {0 1 2 3} {
      expr {[llength [dict get $rows $row]] ? [format %.1f [tcl::mathfunc::max {*}[dict get $rows $row]]] : "-"}
    }]
    lassign [lmap name {earliest latest hold setup} {dict get $extremes $name}] earliest latest hold setup
    lappend lines [format "%-11s %5d | %9.1f %-6s %8s %8s %8s %8s | %9.1f %-6s | %7.1f %7.1f | %7s %7s | %8.1f %8.1f | %6d" $group $count \
      [lindex $hold 0] "t[lindex $hold 1]" {*}$row_maximum [lindex $setup 0] "t[lindex $setup 1]" \
      [expr {-[lindex $hold 0]}] [expr {$period - [lindex $setup 0]}] \
      [dict get $measured slack $group hold] [dict get $measured slack $group setup] \
      [lindex $earliest 0] [lindex $latest 0] $unused_pins]
  }
  lappend lines ""
  lappend lines "Tile clock pins"
  lappend lines [format "%-8s %8s %8s %8s %10s" tile early late slew reference]
  foreach tile $tiles {
    lassign [dict get $measured tiles $tile clock] early late slew
    lappend lines [format "%-8s %8.1f %8.1f %8.1f %10.1f" "t[tile_index $tile]" $early $late $slew [dict get $references $tile]]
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
