# Hand-off readback, the abstract and one corner's timing view

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_readback: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc read_back {} {
  set corner [setting READBACK_CORNER]
  set lef_file [setting READBACK_LEF]
  set lib_file [setting READBACK_LIB]
  set constraints [setting READBACK_CONSTRAINTS]
  set result_file [setting READBACK_RESULT]
  set work_dir [setting READBACK_WORK]
  foreach file [list $lef_file $lib_file $constraints] {
    if {![file isfile $file]} {
      puts "handoff_readback: FAIL, missing input $file"
      exit 1
    }
  }
  file mkdir $work_dir
  set results [open $result_file w]

  # Read the kit's technology and rows, then the abstract and the view
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $lef_file
  read_liberty $lib_file
  set master [[ord::get_db] findMaster saf_top]
  if {$master eq "NULL"} {
    error "the abstract has no macro saf_top"
  }
  set lib_cells [get_lib_cells -quiet */saf_top]
  if {![llength $lib_cells]} {
    error "the timing view has no cell saf_top"
  }
  puts "handoff_readback: $corner, read [file tail $lef_file] and [file tail $lib_file]"

  # Record the abstract's size, pins, supply shapes and obstructions
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts $results [list size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [$master getType]]
  foreach term [$master getMTerms] {
    set layers {}
    set port 0
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend layers $layer
        if {[$term getSigType] in {POWER GROUND}} {
          puts $results [list supply [$term getName] $port $layer \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]]
        }
      }
      incr port
    }
    puts $results [list lef_pin [$term getName] [$term getIoType] [$term getSigType] [lsort -unique $layers]]
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  puts $results [list obstructions {*}[lsort -unique $obstructed]]

  # Record the view's pins, bit by bit
  set buses {}
  foreach pin [get_lib_pins -of_objects [lindex $lib_cells 0]] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $direction]
      puts $results [list lib_pin $name $direction]
    } else {
      dict set scalars $name $direction
    }
  }
  dict for {name direction} $scalars {
    if {![dict exists $buses $name]} {
      puts $results [list lib_pin $name $direction]
    }
  }

  # Write a test die that places saf_top as a macro, with its ports brought out
  set declarations {}
  set connections {}
  dict for {name direction} $scalars {
    if {[dict exists $buses $name]} {
      set bits [lsort -integer [lmap entry [dict get $buses $name] { lindex $entry 0 }]]
      lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend connections "    .$name\($name\)"
  }
  set netlist $work_dir/saf_top_die.v
  set channel [open $netlist w]
  puts $channel "module saf_top_die ([join [dict keys $scalars] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  saf_top u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design saf_top_die

  # Place the macro in the middle of a die 20 um larger on every side
  set margin 20.0
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  initialize_floorplan -die_area $die -core_area [list 1.08 1.08 [expr {[lindex $die 2] - 1.08}] [expr {[lindex $die 3] - 1.08}]] \
    -site asap7sc7p5t
  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  $instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  set die_box [$block getDieArea]
  set inside [expr {[$box xMin] >= [$die_box xMin] && [$box yMin] >= [$die_box yMin] \
    && [$box xMax] <= [$die_box xMax] && [$box yMax] <= [$die_box yMax]}]
  set placement_ok [expr {![catch {check_placement -verbose} message]}]
  puts $results [list placement $inside $placement_ok [expr {$placement_ok ? "" : $message}]]
  puts "handoff_readback: $corner, u_block placed at ($margin, $margin) um, inside the die $inside, check_placement [expr {$placement_ok ? "clean" : $message}]"

  # Time the compared paths through the view
  source $constraints
  foreach {name value} [measure_arcs] {
    puts $results [list arc $name $value]
    puts [format "handoff_readback: view %s %s %.2f ps" $corner $name $value]
  }
  close $results
}

if {[catch read_back message]} {
  puts "handoff_readback: FAIL, $message"
  puts $::errorInfo
  exit 1
}
