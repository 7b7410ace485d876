# Input hold report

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
  puts "input_hold: FAIL, $message"
  exit 1
}

proc note {message} {
  puts "input_hold: $message"
}

# Load a routed level, with the views of its macros, at one corner
proc load_top {corner} {
  set netlist [setting INPUT_HOLD_NETLIST]
  set spef [setting INPUT_HOLD_SPEF]
  set sdc [setting INPUT_HOLD_SDC]
  set extra_lefs [expr {[info exists ::env(INPUT_HOLD_LEFS)] ? $::env(INPUT_HOLD_LEFS) : ""}]
  set extra_libs [expr {[info exists ::env(INPUT_HOLD_LIBS)] ? $::env(INPUT_HOLD_LIBS) : ""}]
  foreach file [concat $netlist $spef $sdc $extra_lefs $extra_libs] {
    if {![file isfile $file]} {
      fail "missing input $file"
    }
  }
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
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
  foreach lib $extra_libs {
    read_liberty $lib
  }
  note "reading $netlist"
  read_verilog $netlist
  link_design [setting INPUT_HOLD_TOP saf_top]
  note "reading $spef"
  read_spef $spef

  # Port budgets take their reference pin from the built tree
  set ::clock_tree_built 1
  note "reading $sdc"
  read_sdc $sdc
}

# Report the worst path to every register from a set of ports
proc port_paths {ports delay_type} {
  sta::redirect_string_begin
  report_checks -path_delay $delay_type -from $ports -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6 \
    -format full_clock -fields {input_pins} -digits 3
  set text [sta::redirect_string_end]
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {[string first "output external delay" $block] >= 0} {
      continue
    }
    lappend paths [path_parts $block $delay_type]
  }
  return $paths
}

# Split one reported path into launch, data and capture parts
# The data path alternates an input pin, whose delay is the wire's, and the
# output pin of the same instance, whose delay is the cell's.
proc path_parts {text delay_type} {
  set number {(-?[0-9.]+)}
  set parts [dict create launch "" input_delay 0 driver 0 wire 0 cells 0 buffers 0 buffer_names {} \
    capture "" capture_pin "" edge 0 uncertainty 0 crpr 0 check 0 slack "" endpoint ""]
  set section launch
  set previous ""
  set last_pin ""
  set last_time 0
  foreach line [split $text \n] {
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set parts endpoint $name
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> increment time]} {
      if {$section eq "data"} {
        set section capture
        dict set parts edge $time
      }
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+input external delay" $line -> increment time]} {
      dict set parts launch $last_time
      dict set parts input_delay $increment
      set section data
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\\S+)\\)\\s*$" $line -> increment time pin cell]} {
      if {$section eq "data"} {
        set instance [file dirname $pin]
        if {$cell eq "in"} {
          dict set parts driver $increment
        } elseif {$instance eq $previous} {
          if {[string match $::buffer_pattern $instance]} {
            dict set parts buffers [expr {[dict get $parts buffers] + $increment}]
            dict lappend parts buffer_names $instance
          } else {
            dict set parts cells [expr {[dict get $parts cells] + $increment}]
          }
        } else {
          dict set parts wire [expr {[dict get $parts wire] + $increment}]
        }
        set previous $instance
      }
      set last_pin $pin
      set last_time $time
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> increment]} {
      dict set parts capture [expr {$last_time - [dict get $parts edge]}]
      dict set parts capture_pin $last_pin
      dict set parts uncertainty [expr {abs($increment)}]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> increment]} {
      dict set parts crpr [expr {abs($increment)}]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+library \\S+ time" $line -> increment]} {
      dict set parts check [expr {$delay_type eq "min" ? $increment : -$increment}]
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> slack]} {
      dict set parts slack $slack
    }
  }
  foreach key {slack launch capture endpoint} {
    if {[dict get $parts $key] eq ""} {
      fail "no $key in the $delay_type path to [dict get $parts endpoint]"
    }
  }
  return $parts
}

# The early and late clock arrival at a register clock pin
proc clock_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || abs($early) > 1e6} {
    fail "no clock arrival at $pin_name"
  }
  return [list $early $late]
}

# Walk forward from a port to the first registers and collect hold buffers
proc cone_buffers {net depth} {
  set found {}
  if {$depth > 60} {
    fail "the cone of [get_full_name $net] is deeper than 60 cells"
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master] || $master eq "saf_tile"} {
      continue
    }
    if {[string match $::buffer_pattern [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend found {*}[cone_buffers [get_nets -quiet -of_objects $output] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $found]
}

proc stats {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [format %.1f [lindex $sorted 0]] [format %.1f $mean] [format %.1f [lindex $sorted end]]]
}

proc mean {values} {
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# The tile row of a tile pin, row 0 at the south edge
proc tile_row {pin_name} {
  if {[regexp {g_tile\\?\[([0-9]+)\\?\]} $pin_name -> tile]} {
    return [expr {$tile % 4}]
  }
  return ""
}

proc write_report {} {
  set corner [setting INPUT_HOLD_CORNER FF]
  set side [expr {$corner eq "SS" ? "setup" : "hold"}]
  set delay_type [expr {$side eq "setup" ? "max" : "min"}]
  set ::buffer_pattern [setting INPUT_HOLD_BUFFERS hold*]
  set groups [setting INPUT_HOLD_GROUPS]
  load_top $corner

  # Find each group's ports and its clock
  set group_clock [dict create]
  foreach {group patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      fail "port group $group ($patterns) matches no port"
    }
    dict set group_ports $group $ports
    set path [lindex [find_timing_paths -from $ports -path_delay $delay_type] 0]
    if {$path eq "" || [$path target_clk] eq "NULL"} {
      fail "port group $group has no clocked $side path"
    }
    dict set group_clock $group [get_name [$path target_clk]]
  }

  # Take the sign-off's reference for each clock
  set references [dict create]
  foreach clock [lsort -unique [dict values $group_clock]] {
    set reference [mean_clock_arrival $clock]
    if {$reference == 0.0} {
      fail "no clock arrival at the registers of $clock"
    }
    set reference_pin ""
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      set reference_pin [string range $key [string length $clock,] end]
    }
    if {$reference_pin eq ""} {
      fail "the constraints chose no reference pin for $clock"
    }
    lassign [clock_arrivals $reference_pin] early late
    dict set references $clock [list $reference $reference_pin $early $late]
    note [format "%s reference %.1f ps, the mean of early and late arrival at its registers; reference pin %s at %.1f .. %.1f ps" \
      $clock $reference $reference_pin $early $late]
  }

  # Time the worst path of every first register from each group's ports
  set fanout_lines {}
  set all_buffers {}
  foreach {group patterns} $groups {
    set ports [dict get $group_ports $group]
    set paths [port_paths $ports $delay_type]
    if {![llength $paths]} {
      fail "port group $group reaches no register"
    }
    note "$group: [llength $ports] ports, [llength $paths] first registers on [dict get $group_clock $group]"
    dict set group_paths $group $paths

    # Collect the hold buffers between the ports and the first registers
    set cone {}
    foreach port $ports {
      lappend cone {*}[cone_buffers [get_nets [get_full_name $port]] 0]
    }
    set cone [lsort -unique $cone]
    set cone_area 0.0
    set cone_delay 0.0
    foreach buffer $cone {
      set cell [get_cells $buffer]
      set cone_area [expr {$cone_area + [get_property [get_lib_cells -of_objects $cell] area]}]
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set cone_delay [expr {$cone_delay + [get_property $output arrival_${delay_type}_rise] - [get_property $input arrival_${delay_type}_rise]}]
    }
    dict set group_cone $group [list [llength $cone] $cone_delay $cone_area]
    lappend all_buffers {*}$cone

    # Time the fan-out of the first registers, tile pins by row
    set first_clock_pins [lmap parts $paths {dict get $parts capture_pin}]
    set fanout_ends [find_timing_paths -from [get_pins $first_clock_pins] -path_delay $delay_type -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6]
    set first_registers [lmap pin $first_clock_pins {file dirname $pin}]
    set by_class [dict create]
    foreach path_end $fanout_ends {
      set pin_name [get_full_name [$path_end pin]]
      set row [tile_row $pin_name]
      if {$row ne ""} {
        set class "tile_row_$row"
      } elseif {[file dirname $pin_name] in $first_registers} {
        set class "same_group"
      } elseif {[string match */SI $pin_name]} {
        set class "scan_inputs"
      } else {
        set class "registers"
      }
      dict lappend by_class $class [expr {[$path_end slack] * 1e12}]
    }
    foreach class [lsort [dict keys $by_class]] {
      set values [dict get $by_class $class]
      lappend fanout_lines [format "%-13s %-11s %6d %9.1f %9.1f" $group $class [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values]]
    }
  }

  # Time the same ports again with every hold buffer's own delay set to 0.
  # Its wires stay, and another path to the register may become the worst.
  note "timing again with the delay of [llength [lsort -unique $all_buffers]] hold buffers set to 0"
  set scene [sta::cmd_scene]
  foreach buffer [lsort -unique $all_buffers] {
    set input [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
    foreach vertex [$input vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        foreach arc [$edge timing_arcs] {
          sta::set_arc_delay $edge $arc $scene all 0
        }
      }
      $edges finish
    }
  }
  set unbuffered [dict create]
  foreach {group patterns} $groups {
    foreach path_end [find_timing_paths -from [dict get $group_ports $group] -path_delay $delay_type -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e6] {
      set instance [file dirname [get_full_name [$path_end pin]]]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $unbuffered $group $instance] || $slack < [dict get $unbuffered $group $instance]} {
        dict set unbuffered $group $instance $slack
      }
    }
  }

  set detail [open [setting INPUT_HOLD_DETAIL] w]
  puts $detail [join {group endpoint clock_mid_ps derate_ps check_ps driver_ps wire_ps cells_ps buffers buffer_ps slack_ps without_buffers_ps} ,]
  set lines {}
  foreach {group patterns} $groups {
    set clock [dict get $group_clock $group]
    lassign [dict get $references $clock] reference reference_pin reference_early reference_late
    foreach name {offsets derates input_delays uncertainties checks drivers wires logic buffer_counts buffer_delays slacks without launches} {
      set $name {}
    }
    set paths [dict get $group_paths $group]
    foreach parts $paths {
      lassign [clock_arrivals [dict get $parts capture_pin]] early late
      set middle [expr {($early + $late) / 2}]
      set derate [expr {$side eq "hold" ? $late - $middle : $middle - $early}]
      set buffer_delay [dict get $parts buffers]
      set buffer_names [dict get $parts buffer_names]
      set slack [dict get $parts slack]
      set endpoint [dict get $parts endpoint]
      if {![dict exists $unbuffered $group $endpoint]} {
        fail "$endpoint has no path from the $group ports once the hold buffers are taken out"
      }
      set without_buffers [dict get $unbuffered $group $endpoint]
      lappend offsets [expr {$middle - $reference}]
      lappend derates $derate
      lappend uncertainties [dict get $parts uncertainty]
      lappend checks [dict get $parts check]
      lappend drivers [dict get $parts driver]
      lappend wires [dict get $parts wire]
      lappend logic [dict get $parts cells]
      lappend buffer_counts [llength $buffer_names]
      lappend buffer_delays $buffer_delay
      lappend slacks $slack
      lappend without $without_buffers
      lappend launches [dict get $parts launch]
      lappend input_delays [dict get $parts input_delay]
      puts $detail [join [list $group $endpoint [format %.1f [expr {$middle - $reference}]] [format %.1f $derate] \
        [format %.1f [dict get $parts check]] [format %.1f [dict get $parts driver]] [format %.1f [dict get $parts wire]] \
        [format %.1f [dict get $parts cells]] [llength $buffer_names] [format %.1f $buffer_delay] [format %.1f $slack] \
        [format %.1f $without_buffers]] ,]
    }

    set below [llength [lsearch -all -inline -not -exact [lmap value $without {expr {$value < 0}}] 0]]
    lassign [stats $offsets] offset_min offset_mean offset_max
    lassign [stats $without] without_min without_mean without_max
    lassign [stats $slacks] slack_min slack_mean slack_max
    lassign [stats $buffer_counts] count_min count_mean count_max
    lassign [stats $buffer_delays] delay_min delay_mean delay_max
    lassign [dict get $group_cone $group] cone_count cone_delay cone_area
    lappend lines [list $group $clock [llength [dict get $group_ports $group]] [llength $paths] $offset_min $offset_mean $offset_max \
      [mean $derates] [format %.1f [expr {[mean $launches] - $reference}]] [mean $input_delays] [mean $uncertainties] \
      [mean $checks] [mean $drivers] [mean $wires] [mean $logic] $count_mean $count_max $delay_mean $delay_max \
      $slack_min $without_min $without_mean $below $cone_count [format %.1f $cone_delay] [format %.2f $cone_area]]
  }
  close $detail

  # Write the tables
  set report [open [setting INPUT_HOLD_REPORT] w]
  set out {}
  lappend out "Input $side report: first registers of the input port groups of [setting INPUT_HOLD_TOP saf_top], corner $corner, [setting INPUT_HOLD_SDC]"
  dict for {clock values} $references {
    lassign $values reference reference_pin early late
    lappend out [format "Reference of %s: %.1f ps, the mean over its registers (tiles, SRAMs and clock gates left out) of the mean of early and late arrival;" \
      $clock $reference]
    lappend out [format "  input delays launch from %s, %.1f ps early and %.1f ps late" $reference_pin $early $late]
  }
  lappend out "Times in ps. Clock is the capture clock's mean of early and late arrival less the reference, derate is the late (hold) or early"
  lappend out "(setup) arrival's distance from that mean, launch is the reference pin's early (hold) or late (setup) arrival less the reference,"
  lappend out "and input is the input delay. Buffers are instances named $::buffer_pattern. Without is the slack once more, with the"
  lappend out "delay of every buffer between the ports and the first registers set to 0 (their wires stay)."
  lappend out ""
  lappend out [format "%-13s %-5s %5s %5s | %-20s %6s %6s %6s %6s %6s | %6s %6s %6s | %9s %-11s | %6s %7s %7s %5s | %5s %7s %8s" \
    group clock ports regs "clock min/mean/max" derate launch input uncert check driver wire cells "buf/path" "delay/path" \
    slack without mean below cone "delay" "area um2"]
  foreach line $lines {
    lassign $line group clock ports regs offset_min offset_mean offset_max derate launch input_delay uncertainty check driver wire cells \
      count_mean count_max delay_mean delay_max slack_min without_min without_mean below cone cone_delay cone_area
    lappend out [format "%-13s %-5s %5d %5d | %-20s %6s %6s %6s %6s %6s | %6s %6s %6s | %9s %-11s | %6s %7s %7s %5d | %5d %7s %8s" \
      $group $clock $ports $regs "$offset_min/$offset_mean/$offset_max" $derate $launch $input_delay $uncertainty $check $driver $wire $cells \
      "$count_mean/$count_max" "$delay_mean/$delay_max" $slack_min $without_min $without_mean $below $cone $cone_delay $cone_area]
  }
  lappend out ""
  lappend out "Columns: buf/path and delay/path are the mean and largest count and delay of buffers on one register's path; slack and"
  lappend out "without are the worst; below counts registers below 0 without buffers; cone counts the distinct buffers between the"
  lappend out "ports and the first registers, with their summed cell delay and area."
  lappend out ""
  lappend out "Fan-out of the first registers, worst $side slack of each endpoint. Tile rows are numbered from the south edge, and"
  lappend out "same_group endpoints are first registers of the group, which an offset common to the group leaves as they are."
  lappend out [format "%-13s %-11s %6s %9s %9s" group endpoints count worst mean]
  lappend out {*}$fanout_lines
  foreach line $out {
    puts $report $line
    note $line
  }
  close $report
  note "wrote [setting INPUT_HOLD_REPORT] and [setting INPUT_HOLD_DETAIL]"
}

if {[catch write_report message]} {
  puts "input_hold: FAIL, $message"
  exit 1
}
