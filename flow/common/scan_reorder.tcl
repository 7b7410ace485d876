# Scan chain re-order on the clock tree

# Walk one chain from its input port to its output port
# A chain hop may pass through buffers that repair added. The result is the
# net that feeds the first scan input, the flops in order, and the pin or
# port that the last flop drives.
proc trace_scan_chain {input output} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input] getNet]
  set flops {}
  set visited {}
  set head_net ""
  while {1} {
    set next ""
    set hops [list $net]
    while {[llength $hops]} {
      set hops [lassign $hops hop]
      foreach term [$hop getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
          set next $inst
          if {$head_net eq ""} {
            set head_net $hop
          }
          break
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend hops [[$inst findITerm Y] getNet]
        }
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $visited [$next getName]]} {
      error "scan reorder: chain $input loops at [$next getName]"
    }
    dict set visited [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }

  # Find what the last flop drives towards the output port
  set port [$block findBTerm $output]
  set tail_net [$port getNet]
  set tail $port
  foreach term [$tail_net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set tail [$inst findITerm A]
      }
    }
  }
  if {![llength $flops]} {
    error "scan reorder: no scan flop behind $input"
  }
  return [list $head_net $flops $tail]
}

# Find the leaf clock buffer, the clock gate and the clock net at the root
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  set gate ungated
  set root ""
  while {$net ne "NULL"} {
    set root [$net getName]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set input [$driver findITerm A]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq "ungated"} {
        set gate [$driver getName]
      }
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $gate $leaf $root]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order items {name x y ...} by a nearest-neighbour walk from a point
proc walk_from {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item name x y
  }
  return $order
}

# Disconnect a net's scan-only buffers that drive nothing any more
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      } elseif {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    puts "scan reorder: removed [$driver getName], which fed only scan inputs"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend nets $input_net
    incr removed
  }
  return $removed
}

# Re-stitch the chains so that neighbours share a clock gate and a leaf
# The leaves of the tree are walked from the first chain's input port, each
# leaf's flops by location, and the walk is cut into the chains' original
# lengths, so that every chain keeps its ports and its length. At the fast
# corner a hop between two clock gates keeps too little of its clock path in
# common to meet hold without a buffer, while a hop below one gate meets it.
proc reorder_scan_chains {chain_count {gate_penalty 20}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Trace the stitched chains
  set chains {}
  set flops {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input "scan_in\[$chain\]"
    set output "scan_out\[$chain\]"
    lassign [trace_scan_chain $input $output] head_net members tail
    set port_y [lindex [center [$block findBTerm $input]] 1]
    lappend chains [list $input $output $head_net [llength $members] $tail $port_y]
    lappend flops {*}$members
    puts "scan reorder: $input -> $output traced, [llength $members] flops"
  }
  set scan_flop_count [llength [lsearch -all [lmap inst [$block getInsts] {string match SDF* [[$inst getMaster] getName]}] 1]]
  if {[llength $flops] != $scan_flop_count} {
    error "scan reorder: chains hold [llength $flops] of $scan_flop_count scan flops"
  }

  # Group the flops by clock gate and leaf buffer
  set groups [dict create]
  set roots {}
  foreach inst $flops {
    lassign [clock_source $inst] gate leaf root
    lappend roots $root
    lassign [center $inst] x y
    dict lappend groups $gate $leaf [list $inst $x $y]
  }

  # Keep to one clock, because flops move between chains
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "scan reorder: the chains reach the clock nets [join $roots {, }], re-order the chains of each clock alone"
  }

  # Walk the leaves from the first input port, staying below one gate
  # A step to another gate's leaf costs gate_penalty in micrometres, so the
  # walk leaves a gate only where its next leaf is that much farther away.
  set first_port [lindex [lsort -integer -index 5 $chains] 0 0]
  lassign [center [$block findBTerm $first_port]] x y
  set penalty [expr {$gate_penalty * $dbu}]
  set leaf_items {}
  dict for {gate leaves} $groups {
    set by_leaf [dict create]
    foreach {leaf item} $leaves {
      dict lappend by_leaf $leaf $item
    }
    dict for {leaf items} $by_leaf {
      set sum_x 0
      set sum_y 0
      foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      lappend leaf_items [list $leaf [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}] $gate $items]
    }
  }
  set leaf_count [llength $leaf_items]
  set order {}
  set gate_changes 0
  set current_gate ""
  while {[llength $leaf_items]} {
    set best 0
    set best_cost -1
    set index 0
    foreach item $leaf_items {
      set cost [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {[lindex $item 3] ne $current_gate} {
        set cost [expr {$cost + $penalty}]
      }
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set leaf_item [lindex $leaf_items $best]
    set leaf_items [lreplace $leaf_items $best $best]
    if {[lindex $leaf_item 3] ne $current_gate} {
      incr gate_changes
      set current_gate [lindex $leaf_item 3]
    }
    foreach item [walk_from [lindex $leaf_item 4] $x $y] {
      lappend order [lindex $item 0]
      lassign $item inst x y
    }
  }

  # Cut the order into the chains, lowest input port first
  set old_nets {}
  foreach inst $flops {
    set term [$inst findITerm SI]
    lappend old_nets [$term getNet]
    $term disconnect
  }
  set start 0
  set total_length 0
  foreach chain [lsort -integer -index 5 $chains] {
    lassign $chain input output head_net length tail
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    set previous_net $head_net
    set previous ""
    set wire 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous_net
      set output_term [$inst findITerm QN]
      set previous_net [$output_term getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output_term connect $previous_net
      }
      if {$previous ne ""} {
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }
    lappend old_nets [$tail getNet]
    $tail disconnect
    $tail connect $previous_net
    set total_length [expr {$total_length + $wire}]
    puts [format "scan reorder: %s -> %s: %d flops, %.0f um between flops" $input $output $length [expr {$wire / double($dbu)}]]
  }
  set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
  puts [format "scan reorder: %d flops, %d leaf buffers below %d clock gates or the ungated tree, %d gate changes" \
    [llength $order] $leaf_count [dict size $groups] $gate_changes]
  puts [format "scan reorder: %.0f um between flops in all, %d buffers removed" [expr {$total_length / double($dbu)}] $removed]
}
