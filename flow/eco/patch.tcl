# ECO patch on the released routed top

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/common/scan_reorder.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the released routed top at both corners
read_db $::env(RELEASED_DIR)/5_route.odb
source $::env(FLOW_DIR)/top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $slvt_cells -filter "is_buffer==1 || is_inverter==1"]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the edits that the netlist difference wrote
source $build_dir/1_edits.tcl
puts "eco: [llength $eco_cells] cells, [llength $eco_nets] nets, [llength $eco_connections] changed sinks"

# Note every released cell, its place and status, and every net's pins
set released_status {}
foreach inst [$block getInsts] {
  dict set released_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set released_pins {}
foreach net [$block getNets] {
  dict set released_pins [$net getName] [net_pins $net]
}

# Find cells and nets by the names of a Verilog netlist, whose escaped names
# the database keeps with escaped brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name"
}
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

global_route -start_incremental

# Create the new nets and cells. New registers become scan flops of the same
# drive, as the released flow swapped them.
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
set new_registers {}
set clock_pins {}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  if {$name in $eco_new_registers} {
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} {
      error "eco: new register $name is a $master"
    }
    set master SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object [db_name $name]]
  lappend new_insts $inst
  foreach {pin net} [concat $inputs $outputs] {
    if {[string match clock:* $net]} {
      lappend clock_pins [$inst findITerm $pin] [string range $net 6 end]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [find_net $net]
  }
  if {$name in $eco_new_registers} {
    lappend new_registers $inst
  }
}
puts "eco: created [llength $new_insts] cells, [llength $new_registers] of them scan flops"

# Move the changed sinks onto their new cones
set unloaded {}
foreach connection $eco_connections {
  lassign $connection name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  if {$old ne "NULL"} {
    lappend unloaded $old
  }
}

# Remove the cells that the changed sinks leave without loads. Registers,
# blocks and memories stay: this patch leaves none of them unread.
set removed {}
proc sweep {net} {
  global removed
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(S?DFF|SDF|ICG|DHL|DLL)} $master]} {
      error "eco: the patch leaves [$inst getName] ($master) unread"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net [lsort -unique $unloaded] {
  sweep $net
}
puts "eco: removed [llength $removed] cells that only the old cones read"

# Place each new cell at the mean of the cells that it connects to, new
# cells too once placed. Nets of many pins (clock, scan enable, resets)
# would pull every cell to the middle, so they are left out.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getITermCount] > $eco_place_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $released_status [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [pin_point $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: nothing placed that [$inst getName] connects to"
  }
}

# Hang each new flop on the nearest leaf of its clock's tree that no clock
# gate serves, so that it shares the arrival of the registers beside it
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || !$sinks || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set probe ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set probe [$iterm getInst]
      break
    }
  }
  lassign [clock_source $probe] gate leaf root
  if {$gate eq "ungated"} {
    lappend leaves [list $net $driver $root $sinks]
  }
}
set touched_clock_nets {}
foreach {iterm clock} $clock_pins {
  lassign [pin_point $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver root sinks
    if {$root ne $clock} {
      continue
    }
    lassign [center $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no ungated leaf of $clock for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  lappend touched_clock_nets [$best getName]
  puts [format "eco: %s clocked from %s, %.1f um from its leaf buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Give the new flops the scan enable of a released flop beside them, and
# splice them into a chain of their clock. The hop before and after them
# should stay on their clock leaf, since a flop behind a clock gate is
# clocked earlier and its hop into the new flops misses hold. So the anchor
# is, by preference, a flop on their leaf whose chain successor shares it,
# then any flop on that leaf, then any flop, each time the nearest, and it
# drives its successor's scan input with no cell between them. A change
# without new flops leaves the chains as they are.
if {[llength $new_registers]} {
  set target_leaf [lindex [clock_source [lindex $new_registers 0]] 1]
  # A hop may pass through buffers and through the synthesis's own inverters
  proc chain_flops {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next ""
      set hops [list $net]
      while {$next eq "" && [llength $hops]} {
        set hops [lassign $hops hop]
        foreach term [$hop getITerms] {
          if {![$term isInputSignal]} {
            continue
          }
          set inst [$term getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
            set next $inst
            break
          }
          if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend hops [[$inst findITerm Y] getNet]
          }
        }
      }
      if {$next eq ""} {
        return $flops
      }
      if {[llength $flops] > 100000} {
        error "eco: chain $chain does not end"
      }
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
  }
  set chains {}
  foreach chain [dict get $scan_chains clk] {
    dict set chains $chain [chain_flops $chain]
    puts "eco: chain $chain holds [llength [dict get $chains $chain]] flops"
  }
  set anchor ""
  set anchor_chain ""
  dict for {chain flops} $chains {
    foreach flop [lrange $flops 0 end-1] successor [lrange $flops 1 end] {
      set direct 0
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm getInst] eq $successor && [[$iterm getMTerm] getName] eq "SI"} {
          set direct 1
        }
      }
      if {!$direct} {
        continue
      }
      set rank 2
      if {[lindex [clock_source $flop] 1] eq $target_leaf} {
        set rank [expr {[lindex [clock_source $successor] 1] eq $target_leaf ? 0 : 1}]
      }
      lassign [center $flop] x y
      set sum 0
      foreach register $new_registers {
        lassign [center $register] new_x new_y
        incr sum [expr {abs($x - $new_x) + abs($y - $new_y)}]
      }
      if {$anchor eq "" || $rank < $anchor_rank || ($rank == $anchor_rank && $sum < $anchor_sum)} {
        set anchor $flop
        set anchor_chain $chain
        set anchor_rank $rank
        set anchor_sum $sum
      }
    }
  }
  puts "eco: chain anchor [$anchor getName] of rank $anchor_rank on leaf buffer $target_leaf"
  foreach register $new_registers {
    [$register findITerm SE] connect [[$anchor findITerm SE] getNet]
  }
  set items {}
  foreach register $new_registers {
    lassign [center $register] x y
    lappend items [list $register $x $y]
  }
  lassign [center $anchor] anchor_x anchor_y
  set order [walk_from $items $anchor_x $anchor_y]
  set previous_net [[$anchor findITerm QN] getNet]
  set successor ""
  foreach iterm [$previous_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
      set successor $iterm
    }
  }
  if {$successor eq ""} {
    error "eco: [$anchor getName] drives no scan input on its own net"
  }
  set chain_nets [list [$previous_net getName]]
  foreach item $order {
    set register [lindex $item 0]
    [$register findITerm SI] connect $previous_net
    set previous_net [[$register findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $previous_net
  lappend chain_nets [$previous_net getName]
  set chain_length [expr {[llength [dict get $chains $anchor_chain]] + [llength $new_registers]}]
  puts "eco: [llength $new_registers] flops go in behind [$anchor getName] on chain $anchor_chain, now $chain_length flops long"
}

# Legalize the new cells with every released cell held in place
foreach inst [$block getInsts] {
  if {[dict exists $released_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $released_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose
global_connect

# Destroy the wires of every net whose pins changed, for the router to redo
proc reroute_changed {} {
  global released_pins rerouted
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
}
set rerouted {}
reroute_changed
global_route -end_incremental -congestion_report_file $report_dir/2_congestion.rpt
write_db $build_dir/2_patch.odb
puts "eco: wrote $build_dir/2_patch.odb"

# Report what changed
set channel [open $report_dir/2_patch.rpt w]
if {[llength $new_registers]} {
  puts $channel "chain $anchor_chain, after [$anchor getName], length $chain_length"
}
foreach cell $removed {
  puts $channel "removed [join $cell { }]"
}
foreach inst $new_insts {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort -unique $touched_clock_nets] {
  puts $channel "clock leaf $name"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $channel "rerouted $name"
}
close $channel
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [dict size $rerouted] nets to route again"
