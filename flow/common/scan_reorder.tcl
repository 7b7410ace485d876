# Scan chain re-order on the clock tree

# Walk one chain from its input port to its output port
# A chain hop may pass through buffers and inverters that repair added. At
# the top, setup repair at placement moved some scan inputs behind a pair of
# inverters, one of them the flop's own functional inverter. The result is
# the net that feeds the first scan input, the flops in order, and the pin
# or port that the last flop drives.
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
        if {[regexp {^(BUF|HB|INV)} $master]} {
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
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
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

# Remove the scan-only buffers and inverters that drive nothing any more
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
    if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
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

# Re-stitch chains 0 to chain_count-1, which share one clock
proc reorder_scan_chains {chain_count {gate_penalty 20}} {
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains $chain
  }
  reorder_clock_chains $chains $gate_penalty
}

# Re-stitch the chains of one clock so that neighbours share a gate and a leaf
# The leaves of the tree are walked from the lowest input port, each leaf's
# flops by location, and the walk is cut into chains of balanced length, so
# that every chain keeps its ports. Chains that are already within one flop
# keep their lengths. At the fast corner a hop between two clock gates keeps
# too little of its clock path in common to meet hold without a buffer,
# while a hop below one gate meets it.
# Flops whose names match held_pattern stay out of the walk and go in behind
# the nearest flop of their own leaf, and never at either end of a chain.
# Where a chain's ports are timed at the full clock rate, give end_distance
# in micrometres: a chain end that the walk left farther than that from its
# port takes the chain's nearest flop instead, so that the long wire runs
# between two flops and not to the port.
proc reorder_clock_chains {chain_numbers {gate_penalty 20} {held_pattern ""} {end_distance 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Trace the stitched chains
  set chains {}
  set flops {}
  foreach chain $chain_numbers {
    set input "scan_in\[$chain\]"
    set output "scan_out\[$chain\]"
    lassign [trace_scan_chain $input $output] head_net members tail
    set port_y [lindex [center [$block findBTerm $input]] 1]
    lappend chains [list $input $output $head_net [llength $members] $tail $port_y]
    lappend flops {*}$members
    puts "scan reorder: $input -> $output traced, [llength $members] flops"
  }

  # Group the flops by clock gate and leaf buffer
  set groups [dict create]
  set roots {}
  set held {}
  foreach inst $flops {
    lassign [clock_source $inst] gate leaf root
    lappend roots $root
    lassign [center $inst] x y
    if {$held_pattern ne "" && [string match $held_pattern [$inst getName]]} {
      lappend held [list $inst $x $y $leaf]
    } else {
      dict lappend groups $gate $leaf [list $inst $x $y]
    }
  }

  # Keep to one clock, because flops move between chains
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "scan reorder: the chains reach the clock nets [join $roots {, }], re-order the chains of each clock alone"
  }
  set clock_flop_count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]] && [lindex [clock_source $inst] 2] eq $roots} {
      incr clock_flop_count
    }
  }
  if {[llength $flops] != $clock_flop_count} {
    error "scan reorder: chains hold [llength $flops] of $clock_flop_count scan flops on $roots"
  }

  # Walk the leaves from the first input port, staying below one gate
  # A step to another gate's leaf costs gate_penalty in micrometres, so the
  # walk leaves a gate only where its next leaf is that much farther away.
  set first_port [lindex [lsort -integer -index 5 $chains] 0 0]
  lassign [center [$block findBTerm $first_port]] x y
  set penalty [expr {$gate_penalty * $dbu}]
  set leaf_items {}
  set leaf_of [dict create]
  dict for {gate leaves} $groups {
    set by_leaf [dict create]
    foreach {leaf item} $leaves {
      dict lappend by_leaf $leaf $item
      dict set leaf_of [lindex $item 0] $leaf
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

  # Put each held flop behind the nearest walked flop of its leaf, or of
  # any leaf where its own has none, with no two held flops in a row
  set held_names {}
  foreach item $held {
    lassign $item inst held_x held_y leaf
    set best ""
    set best_rank 0
    foreach candidate $order next [lrange $order 1 end] {
      if {[dict exists $held_names $candidate] || ($next ne "" && [dict exists $held_names $next])} {
        continue
      }
      lassign [center $candidate] x y
      set rank [expr {abs($x - $held_x) + abs($y - $held_y)}]
      if {[dict get $leaf_of $candidate] ne $leaf} {
        incr rank [expr {1 << 40}]
      }
      if {$best eq "" || $rank < $best_rank} {
        set best $candidate
        set best_rank $rank
      }
    }
    if {$best eq ""} {
      error "scan reorder: no flop for [$inst getName] to go behind"
    }
    set order [linsert $order [expr {[lsearch -exact $order $best] + 1}] $inst]
    dict set held_names $inst 1
    puts "scan reorder: [$inst getName] held back, goes in behind [$best getName]"
  }

  # Balance the lengths, the longer ones on the chains that were longest
  set chains [lsort -integer -index 5 $chains]
  set chain_count [llength $chains]
  set base_length [expr {[llength $order] / $chain_count}]
  set extra [expr {[llength $order] % $chain_count}]
  set longer [lmap chain [lrange [lsort -integer -decreasing -index 3 $chains] 0 [expr {$extra - 1}]] {lindex $chain 0}]

  # Cut the order into the chains, lowest input port first
  set old_nets {}
  foreach inst $flops {
    set term [$inst findITerm SI]
    lappend old_nets [$term getNet]
    $term disconnect
  }
  set start 0
  set total_length 0
  foreach chain $chains {
    lassign $chain input output head_net old_length tail
    set length [expr {$base_length + ($input in $longer)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    # Bring a far chain end to the flop nearest its port
    if {$end_distance > 0} {
      foreach port [list $input $output] end {0 end} {
        lassign [center [$block findBTerm $port]] port_x port_y
        set nearest ""
        foreach inst $members {
          if {[dict exists $held_names $inst] || ($end eq "end" && $inst eq [lindex $members 0])} {
            continue
          }
          lassign [center $inst] x y
          set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
          if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
          }
        }
        lassign [center [lindex $members $end]] x y
        set current_distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$nearest ne "" && $current_distance > $end_distance * $dbu && $nearest ne [lindex $members $end]} {
          set at [lsearch -exact $members $nearest]
          set members [linsert [lreplace $members $at $at] $end $nearest]

          # Feed a new first flop from the port's own buffer, not through
          # the buffers that repair put towards the old one
          if {$end eq "0"} {
            set head_net [[$block findBTerm $input] getNet]
            foreach term [$head_net getITerms] {
              if {[$term isInputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
                set head_net [[[$term getInst] findITerm Y] getNet]
              }
            }
          }
          puts [format "scan reorder: %s now ends on %s, %.0f um away in place of %.0f um" $port [$nearest getName] \
            [expr {$nearest_distance / double($dbu)}] [expr {$current_distance / double($dbu)}]]
        }
      }
    }

    # Move a held flop off either end, behind or ahead of a walked one
    set walked [lmap inst $members {
      if {[dict exists $held_names $inst]} {
        continue
      }
      set inst
    }]
    if {![llength $walked]} {
      error "scan reorder: $input -> $output would hold only held flops"
    }
    set first_walked [lsearch -exact $members [lindex $walked 0]]
    set members [linsert [lreplace $members $first_walked $first_walked] 0 [lindex $walked 0]]
    set last_walked [lsearch -exact $members [lindex $walked end]]
    set members [linsert [lreplace $members $last_walked $last_walked] end [lindex $walked end]]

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
    puts [format "scan reorder: %s -> %s: %d flops (%d before), %.0f um between flops" $input $output $length $old_length \
      [expr {$wire / double($dbu)}]]
  }
  set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
  puts [format "scan reorder: %d flops on %s, %d leaf buffers below %d clock gates or the ungated tree, %d gate changes, %d held back" \
    [llength $order] $roots $leaf_count [dict size $groups] $gate_changes [llength $held]]
  puts [format "scan reorder: %.0f um between flops in all, %d buffers removed" [expr {$total_length / double($dbu)}] $removed]
}
