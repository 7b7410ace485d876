# Metal-only ECO from the spare cells

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the released routed top, fill and taps included, with the global
# router's settings of the released top, so that it sees the same capacity
read_db $::env(RELEASED_DIR)/6_final.odb
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every net's pins, to find the nets that the change touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released_pins [dict create]
foreach net [$block getNets] {
  dict set released_pins [$net getName] [net_pins $net]
}

# Netlist queries
# A register is found by its RTL name, with or without the suffix that
# synthesis adds after a dollar sign
proc eco_inst {register} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq $register || [string first "$register\$" $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances are named $register, need one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^INV} $master]} {
    return inverter
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  return gate
}

# Nets that carry a signal and its complement through buffers and inverters
proc polarity_nets {net} {
  set same [list $net]
  set inverted {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current flipped
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind ne "buffer" && $kind ne "inverter"} {
        continue
      }
      set next [output_net $inst]
      set next_flipped [expr {$kind eq "inverter" ? !$flipped : $flipped}]
      if {[lsearch -exact [concat $same $inverted] $next] >= 0} {
        continue
      }
      if {$next_flipped} {
        lappend inverted $next
      } else {
        lappend same $next
      }
      lappend queue [list $next $next_flipped]
    }
  }
  return [list $same $inverted]
}

# A register's value and its complement, from its QN output
proc register_nets {pattern} {
  set inst [eco_inst $pattern]
  lassign [polarity_nets [pin_net $inst QN]] complement value
  return [list $value $complement]
}

# Gates of a net's fan-out that are not buffers or inverters
proc reading_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] eq "gate"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The fan-in cone of a pin, down to registers and ports
proc cone_insts {iterm depth} {
  set cone {}
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      if {[catch {driver_inst $net} inst] || [cell_kind $inst] eq "register"} {
        continue
      }
      if {[lsearch -exact $cone $inst] >= 0} {
        continue
      }
      lappend cone $inst
      foreach input [input_iterms $inst] {
        lappend next [$input getNet]
      }
    }
    set front $next
  }
  return $cone
}

# The pins that form one product term with a pin (A1 with A2, B1 with B2)
proc term_partners {iterm} {
  set name [[$iterm getMTerm] getName]
  set letter [string index $name 0]
  set partners {}
  foreach other [input_iterms [$iterm getInst]] {
    set other_name [[$other getMTerm] getName]
    if {$other_name ne $name && [string index $other_name 0] eq $letter && [string length $other_name] > 1} {
      lappend partners $other
    }
  }
  return $partners
}

proc center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {inst point} {
  lassign [inst_center $inst] x0 y0
  lassign $point x y
  return [expr {abs($x0 - $x) + abs($y0 - $y)}]
}

# Free spare cells of a kind, by cluster
proc free_spares {kind} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(\[0-9\]+)_${kind}_\[0-9\]+\$" [$inst getName] -> cluster]} {
      continue
    }
    set tied 1
    foreach iterm [input_iterms $inst] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getNet] getName] ne "spare_${cluster}_low"} {
        set tied 0
      }
    }
    if {$tied} {
      lappend spares $inst
    }
  }
  return $spares
}

# Take the free spare of a kind nearest to a point, or one that a filter
# accepts
proc nearest_spare {kind point {filter ""}} {
  set best NULL
  set best_distance 0
  foreach inst [free_spares $kind] {
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set gap [distance $inst $point]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $kind left"
  }
  return $best
}

# Join a spare's pins to nets, taking them off the cluster's tie net
set used_spares {}
proc use_spare {inst connections} {
  global used_spares
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  set low [[ord::get_db_block] findNet spare_${cluster}_low]
  $low setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $low setDoNotTouch 1
  lappend used_spares $inst
}

# Move one gate pin to another net
set moved_pins {}
proc move_pin {iterm net} {
  global moved_pins
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
  lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $from -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# Make the change between the global router's incremental calls, so that it
# sees the new pins
global_route -start_incremental
source $::env(ECO_SPARES)

# Destroy the wires of every net whose pins changed, for the router to redo
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $report_dir/2_spares_congestion.rpt
write_db $build_dir/2_spares.odb
puts "eco: wrote $build_dir/2_spares.odb"

# Report the spares used, the pins moved and the nets to route
set channel [open $report_dir/2_spares.rpt w]
puts $channel [format "%-18s %-22s %9s %9s %11s" spare master x_um y_um farthest_um]
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  set farthest 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] ne $inst} {
        set farthest [expr {max($farthest, [distance [$other getInst] [inst_center $inst]])}]
      }
    }
  }
  puts $channel [format "%-18s %-22s %9.3f %9.3f %11.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$farthest / $dbu}]]
}
foreach move $moved_pins {
  puts $channel "moved $move"
}
foreach name [lsort $rerouted] {
  puts $channel "net $name"
}
close $channel
puts "eco: [llength $used_spares] spare cells used, [llength $moved_pins] pins moved, [llength $rerouted] nets to route"
