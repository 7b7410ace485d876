# Top scan chains

source $::env(FLOW_DIR)/common/scan_stitch.tcl
set block [ord::get_db_block]

# Stitch each clock's flops into its own chains, holding back the first
# stages of the synchronizers
set held {}
set stitched 0
dict for {clock chains} $scan_chains {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
      error "scan: [$inst getName] on $clock has no scan input"
    }
    if {[string match $scan_held_pattern [$inst getName]]} {
      dict lappend held $clock $inst
    } else {
      lappend flops $inst
    }
  }
  set scan_inputs {}
  set scan_outputs {}
  foreach chain $chains {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  stitch_scan_chains $flops $scan_inputs $scan_outputs
  incr stitched [llength $flops]
}

# Put each held flop behind the nearest flop that has a successor, on the
# shortest chain of its clock, to keep the chains balanced
proc chain_members {block chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return $members
}

dict for {clock firsts} $held {
  set members {}
  foreach chain [dict get $scan_chains $clock] {
    dict set members $chain [chain_members $block $chain]
  }
  foreach first $firsts {
    set shortest [lindex [dict keys $members] 0]
    dict for {chain list} $members {
      if {[llength $list] < [llength [dict get $members $shortest]]} {
        set shortest $chain
      }
    }
    lassign [$first getLocation] first_x first_y
    set best ""
    set best_distance 0
    set candidates [lrange [dict get $members $shortest] 0 end-1]
    foreach inst $candidates {
      if {[string match $scan_held_pattern [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: no place on chain $shortest for [$first getName]"
    }
    set net [[$best findITerm QN] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    set scan_input [$first findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    $next disconnect
    $next connect [[$first findITerm QN] getNet]
    set list [dict get $members $shortest]
    set at [lsearch -exact $list $best]
    dict set members $shortest [linsert $list [expr {$at + 1}] $first]
    incr stitched
    puts "scan: [$first getName] goes in ahead of [[$next getInst] getName] on chain $shortest"
  }
}

# Check that every flop is on a chain and that no chain ends on a first stage
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^S?DF} [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan: $stitched of $flops top flops on chains"
if {$stitched != $flops} {
  error "scan: [expr {$flops - $stitched}] flops are on no chain"
}
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match $scan_held_pattern [[$iterm getInst] getName]]} {
        error "scan: chain $chain ends on [[$iterm getInst] getName]"
      }
    }
  }
}
