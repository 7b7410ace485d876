# Hold repair report

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "hold_report: FAIL, $name is not set"
  exit 1
}

proc fail {message} {
  puts "hold_report: FAIL, $message"
  exit 1
}

# Load the layout at the fast corner
proc load_layout {} {
  set def [setting HOLD_DEF]
  set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
  set extra_lefs [expr {[info exists ::env(HOLD_LEFS)] ? $::env(HOLD_LEFS) : ""}]
  set extra_libs [expr {[info exists ::env(HOLD_LIBS)] ? $::env(HOLD_LIBS) : ""}]
  foreach file [concat $def $spef [setting HOLD_SDC] $extra_lefs $extra_libs] {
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
      set matches [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]]
      if {![llength $matches]} {
        fail "no $group $vt library at FF"
      }
      read_liberty [lindex $matches 0]
    }
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
  puts "hold_report: reading $def"
  read_def $def

  # Take extracted wires where they exist, else estimate them from placement
  if {$spef ne ""} {
    puts "hold_report: reading $spef"
    read_spef $spef
    set ::parasitics "extracted ([file tail $spef])"
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer [setting HOLD_CLOCK_LAYER M5]
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
  }
  set ::clock_tree_built 1
  read_sdc [setting HOLD_SDC]
  set_propagated_clock [all_clocks]
}

# Classify an endpoint by its pin, its start and the instance patterns
proc endpoint_group {pin_name start_is_port} {
  if {[string match */SI $pin_name] || [string match */scan_in* $pin_name] || [string match scan_out* $pin_name]} {
    return shift
  }
  if {[string match */SE $pin_name] || [string match */scan_en $pin_name]} {
    return scan_enable
  }
  if {$start_is_port} {
    return port_inputs
  }
  set instance [file dirname $pin_name]
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        return $group
      }
    }
  }
  return other
}

# Find the leaf buffer and the clock gate above a register clock pin
proc clock_branch {clock_pin} {
  if {[info exists ::branch_cache($clock_pin)]} {
    return $::branch_cache($clock_pin)
  }
  set net [get_nets -quiet -of_objects [get_pins $clock_pin]]
  set leaf port
  set gate ungated
  set driver [driver_pin $net]
  if {$driver ne ""} {
    set leaf [get_full_name [get_cells -of_objects $driver]]
  }
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      break
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      set gate "?[get_full_name $cell]"
      break
    }
    set driver [driver_pin [get_nets -quiet -of_objects $input]]
  }
  set ::branch_cache($clock_pin) [list $leaf $gate]
  return [list $leaf $gate]
}

proc driver_pin {net} {
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  return ""
}

# Copy what a hold path end holds, before any other query frees it
proc path_facts {path_end} {
  set endpoint [get_full_name [$path_end pin]]
  set start [get_property $path_end startpoint]
  set start_is_port [expr {[string first / [get_full_name $start]] < 0}]
  set facts [list endpoint $endpoint start_is_port $start_is_port slack [expr {[$path_end slack] * 1e12}] \
    output_port [$path_end is_output_delay] launch_pin "" capture_pin "" capture_arrival 0 required 0 margin 0]
  if {[$path_end is_output_delay]} {
    return $facts
  }
  set pins [[$path_end path] pins]
  set start_index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
  if {$start_index >= 0 && $start_index + 1 < [llength $pins]} {
    dict set facts launch_pin [get_full_name [lindex $pins [expr {$start_index + 1}]]]
  }
  dict set facts capture_pin [get_full_name [lindex [[$path_end target_clk_path] pins] 0]]
  dict set facts capture_arrival [expr {[$path_end target_clk_delay] * 1e12}]
  dict set facts required [expr {[$path_end data_required_time] * 1e12}]
  dict set facts margin [expr {[$path_end margin] * 1e12}]
  return $facts
}

# Measure one hold path: relation of launch and capture clocks, skew and CRPR
proc path_record {facts} {
  dict with facts {}
  set group [endpoint_group $endpoint $start_is_port]
  if {$output_port} {
    return [list endpoint $endpoint group $group slack $slack relation output_port skew "" crpr ""]
  }
  set crpr [expr {$capture_arrival + $::uncertainty + $margin - $required}]
  lassign [clock_branch $capture_pin] capture_leaf capture_gate
  if {$start_is_port} {
    return [list endpoint $endpoint group $group slack $slack relation port skew "" crpr ""]
  }
  if {$launch_pin eq ""} {
    fail "no launch clock pin on the path to $endpoint"
  }
  set launch_arrival [expr {[get_property [get_pins $launch_pin] arrival_min_rise] * 1.0}]
  set skew [expr {$capture_arrival - $launch_arrival}]
  if {$crpr < -0.05} {
    fail "negative clock reconvergence credit $crpr ps on $endpoint, HOLD_UNCERTAINTY does not match the constraints"
  }
  lassign [clock_branch $launch_pin] launch_leaf launch_gate
  if {$launch_leaf eq $capture_leaf} {
    set relation same_leaf

    # Below one leaf the clock path is common down to the leaf's output, so the
    # credit exceeds the skew by no more than the spread of the leaf's wires
    if {$crpr > $skew + 3.0} {
      fail "clock reconvergence credit $crpr ps above the skew $skew ps below one leaf on $endpoint, HOLD_UNCERTAINTY does not match the constraints"
    }
  } elseif {$launch_gate eq $capture_gate} {
    set relation [expr {$launch_gate eq "ungated" ? "ungated_branch" : "same_gate"}]
  } elseif {$launch_gate eq "ungated" || $capture_gate eq "ungated"} {
    set relation gated_to_ungated
  } else {
    set relation other_gate
  }
  return [list endpoint $endpoint group $group slack $slack relation $relation skew $skew crpr $crpr]
}

# Summarize a list of numbers as mean, min and max
proc spread {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%.1f (%.1f .. %.1f)" $mean [lindex $sorted 0] [lindex $sorted end]]
}

# Trace each run of hold buffers to the endpoints that it feeds
proc hold_buffer_endpoints {} {
  set pattern [setting HOLD_BUFFER_PATTERN hold*]
  set buffers [get_cells -quiet $pattern]
  set result {}
  foreach cell $buffers {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|HB)} $master]} {
      fail "[get_full_name $cell] matches $pattern but is a $master, not a buffer"
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set endpoints [forward_endpoints [get_nets -of_objects $output] 0]
    if {![llength $endpoints]} {
      fail "hold buffer [get_full_name $cell] reaches no endpoint"
    }
    lappend result [get_full_name $cell] $endpoints
  }
  return $result
}

proc is_endpoint_cell {cell} {
  set master [get_property $cell ref_name]
  if {![info exists ::endpoint_master($master)]} {
    set ::endpoint_master($master) [expr {[get_property $cell is_macro] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]}]
  }
  return $::endpoint_master($master)
}

proc forward_endpoints {net depth} {
  set found {}
  if {$depth > 12} {
    return $found
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[is_endpoint_cell $cell]} {
      lappend found [get_full_name $pin]
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend found {*}[forward_endpoints [get_nets -quiet -of_objects $output] [expr {$depth + 1}]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -unique $found]
}

proc write_report {} {
  set margin [setting HOLD_MARGIN 6]
  set ::uncertainty [setting HOLD_UNCERTAINTY 10]
  set label [setting HOLD_LABEL]
  set ::groups [setting HOLD_GROUPS]
  set group_names [list shift scan_enable port_inputs {*}[dict keys $::groups] other]
  load_layout

  # Time the worst hold path of every endpoint at the fast corner
  puts "hold_report: timing hold at FF"
  set path_ends [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 1000]
  if {![llength $path_ends]} {
    fail "no hold path was timed"
  }
  set all_facts [lmap path_end $path_ends {path_facts $path_end}]
  set records [dict create]
  foreach facts $all_facts {
    set record [path_record $facts]
    dict set records [dict get $record endpoint] $record
  }
  puts "hold_report: [dict size $records] endpoints timed"

  # Tie each hold buffer to the endpoints it feeds
  set buffer_map [hold_buffer_endpoints]
  puts "hold_report: [expr {[llength $buffer_map] / 2}] hold buffers found"
  foreach name $group_names {
    set buffer_count($name) 0
    set buffer_area($name) 0.0
    set repaired($name) {}
  }
  set untimed 0
  foreach {buffer endpoints} $buffer_map {
    set groups_hit {}
    foreach endpoint $endpoints {
      if {![dict exists $records $endpoint]} {
        dict set records $endpoint [list endpoint $endpoint group [endpoint_group $endpoint 0] slack "" \
          relation untimed skew "" crpr ""]
        incr untimed
      }
      lappend groups_hit [dict get $records $endpoint group]
      lappend repaired([dict get $records $endpoint group]) $endpoint
    }
    set groups_hit [lsort -unique $groups_hit]
    incr buffer_count([lindex $groups_hit 0])
    set area [get_property [get_lib_cells -of_objects [get_cells $buffer]] area]
    if {![string is double -strict $area] || $area <= 0} {
      fail "hold buffer $buffer has no cell area ($area)"
    }
    set buffer_area([lindex $groups_hit 0]) [expr {$buffer_area([lindex $groups_hit 0]) + $area}]
  }

  # Write the tables
  set report [open [setting HOLD_REPORT] w]
  set lines {}
  lappend lines "Hold repair report: $label, FF corner, parasitics $::parasitics"
  lappend lines "Hold margin $margin ps, hold uncertainty $::uncertainty ps, hold buffers are instances named [setting HOLD_BUFFER_PATTERN hold*]"
  lappend lines "Groups, first match wins: shift (endpoint is an SI pin, a scan input of a macro or a scan output),"
  lappend lines "  scan_enable (endpoint is an SE pin or a macro's scan enable), port_inputs (the path starts at an input port)"
  foreach {group patterns} $::groups {
    lappend lines "  $group: $patterns"
  }
  lappend lines "  other: every remaining endpoint"
  lappend lines "Endpoints behind hold buffers without a timed hold path: $untimed (relation untimed, grouped by name)"
  lappend lines ""
  lappend lines [format "%-14s %8s %8s %8s %8s %9s %9s %10s" group endpoints "below 0" "below m" worst repaired buffers "area um2"]
  set table {}
  set total_buffers 0
  set total_area 0.0
  foreach name $group_names {
    set slacks {}
    set below_zero 0
    set below_margin 0
    dict for {endpoint record} $records {
      if {[dict get $record group] ne $name} {
        continue
      }
      set slack [dict get $record slack]
      if {$slack eq ""} {
        continue
      }
      lappend slacks $slack
      if {$slack < 0} {
        incr below_zero
      }
      if {$slack < $margin} {
        incr below_margin
      }
    }
    set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    set repaired($name) [lsort -unique $repaired($name)]
    lappend lines [format "%-14s %8d %8d %8d %8s %9d %9d %10.2f" $name [llength $slacks] $below_zero $below_margin $worst \
      [llength $repaired($name)] $buffer_count($name) $buffer_area($name)]
    incr total_buffers $buffer_count($name)
    set total_area [expr {$total_area + $buffer_area($name)}]
  }
  if {$total_buffers != [expr {[llength $buffer_map] / 2}]} {
    fail "the groups hold $total_buffers hold buffers of [expr {[llength $buffer_map] / 2}]"
  }
  lappend lines [format "%-14s %8s %8s %8s %8s %9s %9d %10.2f" total "" "" "" "" "" $total_buffers $total_area]

  # Clock relation of the paths that hold repair acts on
  set selection [setting HOLD_SELECT repaired]
  lappend lines ""
  if {$selection eq "repaired"} {
    lappend lines "Clock relation of the endpoints with hold buffers (worst hold path of each, launch early, capture late)"
  } else {
    lappend lines "Clock relation of the endpoints below the margin (worst hold path of each, launch early, capture late)"
  }
  lappend lines [format "%-14s %-16s %8s %-24s %-24s" group relation paths "skew, ps" "CRPR credit, ps"]
  foreach name $group_names {
    if {$selection eq "repaired"} {
      set selected $repaired($name)
    } else {
      set selected {}
      dict for {endpoint record} $records {
        set slack [dict get $record slack]
        if {[dict get $record group] eq $name && $slack ne "" && $slack < $margin} {
          lappend selected $endpoint
        }
      }
    }
    set by_relation [dict create]
    foreach endpoint $selected {
      dict lappend by_relation [dict get $records $endpoint relation] $endpoint
    }
    foreach relation [lsort [dict keys $by_relation]] {
      set skews {}
      set credits {}
      foreach endpoint [dict get $by_relation $relation] {
        lappend skews [dict get $records $endpoint skew]
        lappend credits [dict get $records $endpoint crpr]
      }
      lappend lines [format "%-14s %-16s %8d %-24s %-24s" $name $relation [llength [dict get $by_relation $relation]] \
        [spread $skews] [spread $credits]]
    }
  }

  # Hold slack of every timed endpoint by clock relation
  lappend lines ""
  lappend lines "Hold slack of every timed endpoint by clock relation"
  lappend lines [format "%-14s %-16s %8s %8s %8s %-24s %-24s" group relation paths "below m" worst "slack, ps" "skew - CRPR, ps"]
  foreach name $group_names {
    set by_relation [dict create]
    dict for {endpoint record} $records {
      if {[dict get $record group] eq $name && [dict get $record slack] ne ""} {
        dict lappend by_relation [dict get $record relation] $record
      }
    }
    foreach relation [lsort [dict keys $by_relation]] {
      set slacks {}
      set net_skews {}
      set below 0
      foreach record [dict get $by_relation $relation] {
        set slack [dict get $record slack]
        lappend slacks $slack
        if {$slack < $margin} {
          incr below
        }
        if {[dict get $record skew] ne ""} {
          lappend net_skews [expr {[dict get $record skew] - [dict get $record crpr]}]
        }
      }
      lappend lines [format "%-14s %-16s %8d %8d %8.1f %-24s %-24s" $name $relation [llength $slacks] $below \
        [tcl::mathfunc::min {*}$slacks] [spread $slacks] [spread $net_skews]]
    }
  }

  lappend lines ""
  lappend lines "Relations: same_leaf (one leaf clock buffer), same_gate (different leaves below one clock gate), ungated_branch"
  lappend lines "(different leaves, both ungated), other_gate (below two different clock gates), gated_to_ungated, port (no launch register)"
  foreach line $lines {
    puts $report $line
    puts "hold_report: $line"
  }
  close $report
  puts "hold_report: wrote [setting HOLD_REPORT]"
}

if {[catch write_report message]} {
  puts "hold_report: FAIL, $message"
  exit 1
}
