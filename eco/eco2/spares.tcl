# ECO 2 in spare gates

# Find the decision's registers
lassign [register_nets u_sequencer.ready] ready_nets not_ready_nets
lassign [register_nets u_sequencer.trig_q] trigger_nets not_trigger_nets
lassign [register_nets u_link.locked] locked_nets not_locked_nets
lassign [register_nets u_sequencer.overrun] overrun_nets not_overrun_nets
lassign [register_nets {u_target.access_write_data[1]}] data1_nets not_data1_nets
lassign [register_nets {u_target.access_write_data[7]}] data7_nets not_data7_nets
lassign [register_nets {u_sequencer.refused_count[7]}] refused7_nets not_refused7_nets
set not_trigger [pin_net [eco_inst u_sequencer.trig_q] QN]
set not_data7 [pin_net [eco_inst {u_target.access_write_data[7]}] QN]

# Find the gates that decide a trigger: each reads the trigger and READY,
# the accepting one READY itself and the refusing one its complement
set accept_pins {}
set refuse_pins {}
foreach iterm [reading_pins [concat $ready_nets $not_ready_nets]] {
  set reads_trigger 0
  foreach other [input_iterms [$iterm getInst]] {
    if {[lsearch -exact [concat $trigger_nets $not_trigger_nets] [$other getNet]] >= 0} {
      set reads_trigger 1
    }
  }
  if {!$reads_trigger} {
    continue
  }
  if {[lsearch -exact $ready_nets [$iterm getNet]] >= 0} {
    lappend accept_pins $iterm
  } else {
    lappend refuse_pins $iterm
  }
}
if {[llength $accept_pins] != 1 || [llength $refuse_pins] != 1} {
  error "eco: found [llength $accept_pins] accepting and [llength $refuse_pins] refusing decision gates, need one each"
}
set accept_pin [lindex $accept_pins 0]
set refuse_pin [lindex $refuse_pins 0]
set ready [$accept_pin getNet]
set refuse [output_net [$refuse_pin getInst]]
puts "eco: trigger accepted at [[$accept_pin getInst] getName], refused at [[$refuse_pin getInst] getName]"

# Take LOCKED from its copy that reaches nearest to the decision
set decision [center [list $accept_pin $refuse_pin]]
set locked NULL
foreach net $locked_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set gap [distance [$iterm getInst] $decision]
      if {$locked eq "NULL" || $gap < $locked_gap} {
        set locked $net
        set locked_gap $gap
      }
    }
  }
}
puts [format "eco: LOCKED from net %s, %.1f um from the decision" [$locked getName] [expr {$locked_gap / $dbu}]]

# Find the status write and the sequencer's reset at OVERRUN's next state.
# Its gate reads the refusal, OVERRUN, write data bit 1, the reset and the
# status write, and the reset is the input that READY's gate shares.
set overrun_gate [driver_inst [pin_net [eco_inst u_sequencer.overrun] D]]
set ready_gate [driver_inst [pin_net [eco_inst u_sequencer.ready] D]]
set ready_gate_nets [lmap iterm [input_iterms $ready_gate] {$iterm getNet}]
set known [concat [list $refuse] $overrun_nets $not_overrun_nets $data1_nets $not_data1_nets]
set reset_nets {}
set status_nets {}
foreach iterm [input_iterms $overrun_gate] {
  set net [$iterm getNet]
  if {[lsearch -exact $known $net] >= 0} {
    continue
  }
  if {[lsearch -exact $ready_gate_nets $net] >= 0} {
    lappend reset_nets $net
  } else {
    lappend status_nets $net
  }
}
set reset_nets [lsort -unique $reset_nets]
set status_nets [lsort -unique $status_nets]
if {[llength $reset_nets] != 1 || [llength $status_nets] != 1} {
  error "eco: OVERRUN's gate [$overrun_gate getName] gives [llength $reset_nets] reset and [llength $status_nets] status write nets, need one each"
}
set running [lindex $reset_nets 0]
set not_status_write [lindex $status_nets 0]
puts "eco: reset [$running getName], no status write [$not_status_write getName]"

# Find the status select beside READY in bit 0 of the read data
set read0_cone [cone_insts [[eco_inst {u_sequencer.access_read_data[0]}] findITerm D] 6]
set select_nets {}
foreach iterm [reading_pins $ready_nets] {
  if {[lsearch -exact $read0_cone [$iterm getInst]] >= 0} {
    foreach partner [term_partners $iterm] {
      lappend select_nets [$partner getNet]
    }
  }
}
set select_nets [lsort -unique $select_nets]
if {[llength $select_nets] != 1} {
  error "eco: [llength $select_nets] status selects beside READY in the read data, need one"
}
set status_select [lindex $select_nets 0]

# Find the register value of bit 7, where REFUSED's bit 7 joins it
set read7_cone [cone_insts [[eco_inst {u_sequencer.access_read_data[7]}] findITerm D] 6]
set value7_nets {}
foreach iterm [reading_pins [concat $refused7_nets $not_refused7_nets]] {
  if {[lsearch -exact $read7_cone [$iterm getInst]] >= 0} {
    lappend value7_nets [output_net [$iterm getInst]]
  }
}
set value7_nets [lsort -unique $value7_nets]
if {[llength $value7_nets] != 1} {
  error "eco: [llength $value7_nets] gates join REFUSED bit 7 in the read data, need one"
}
set value7 [lindex $value7_nets 0]
set value7_sinks {}
foreach iterm [$value7 getITerms] {
  if {[$iterm isInputSignal]} {
    lappend value7_sinks $iterm
  }
}
puts "eco: status select [$status_select getName], bit 7 value [$value7 getName]"

# Qualify READY with LOCKED for both decisions
set ready_locked_n [new_net eco2_ready_locked_n]
set ready_locked [new_net eco2_ready_locked]
set here [center [concat [$ready getITerms] [$locked getITerms]]]
use_spare [nearest_spare nand2 $here] [list A $ready B $locked Y $ready_locked_n]
use_spare [nearest_spare inv $here] [list A $ready_locked_n Y $ready_locked]
move_pin $accept_pin $ready_locked
move_pin $refuse_pin $ready_locked_n

# Take the spare flop that lies nearest a scan chain on its own clock leaf
proc chain_neighbour {flop} {
  set clock [pin_net $flop CLK]
  set best NULL
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[cell_kind $inst] ne "register" || [string match spare_* [$inst getName]]} {
      continue
    }
    set next_si {}
    foreach sink [[pin_net $inst QN] getITerms] {
      if {[[$sink getMTerm] getName] eq "SI" && [$sink isInputSignal]} {
        lappend next_si $sink
      }
    }
    if {[llength $next_si] != 1} {
      continue
    }
    set gap [distance $inst [inst_center $flop]]
    if {$best eq "NULL" || $gap < [lindex $best 1]} {
      set best [list $inst $gap [lindex $next_si 0]]
    }
  }
  return $best
}
proc near_chain {flop} {
  global eco_chain_reach dbu
  set neighbour [chain_neighbour $flop]
  return [expr {$neighbour ne "NULL" && [lindex $neighbour 1] <= $eco_chain_reach * $dbu}]
}
set here [center [concat [$not_trigger getITerms] [$locked getITerms] [$running getITerms] \
  [$not_status_write getITerms] [$not_data7 getITerms]]]
set flop [nearest_spare flop $here near_chain]
lassign [chain_neighbour $flop] neighbour gap next_scan_in
set scan_enable [pin_net $neighbour SE]
set scan_hop [pin_net $neighbour QN]
puts [format "eco: UNALIGNED in %s, after %s on the chain, %.1f um apart" [$flop getName] [$neighbour getName] [expr {$gap / $dbu}]]

# Build UNALIGNED's next state: set by a trigger without LOCKED, cleared by
# a status write of bit 7 and by the reset, with the set taking precedence
set clear [new_net eco2_unaligned_clear]
set next [new_net eco2_unaligned_next]
set next_running [new_net eco2_unaligned_d]
set not_unaligned [new_net eco2_unaligned_n]
set unaligned [new_net eco2_unaligned]
set here [center [concat [$not_status_write getITerms] [$not_data7 getITerms]]]
use_spare [nearest_spare nor2 $here] [list A $not_status_write B $not_data7 Y $clear]
set here [center [concat [$not_trigger getITerms] [$locked getITerms]]]
use_spare [nearest_spare oai22 $here] [list A1 $not_trigger A2 $locked B1 $not_unaligned B2 $clear Y $next]
use_spare [nearest_spare ao22 [inst_center $flop]] [list A1 $running A2 $next B1 $running B2 $next Y $next_running]

# Join the flop to the chain after its neighbour
use_spare $flop [list D $next_running SI $scan_hop SE $scan_enable QN $not_unaligned]
move_pin $next_scan_in $not_unaligned
set here [center [concat [$status_select getITerms] $value7_sinks]]
use_spare [nearest_spare inv $here] [list A $not_unaligned Y $unaligned]

# Add UNALIGNED to bit 7 of the read data under the status select
set value7_new [new_net eco2_read7]
use_spare [nearest_spare ao22 $here] [list A1 $unaligned A2 $status_select B1 $value7 B2 $value7 Y $value7_new]
foreach iterm $value7_sinks {
  move_pin $iterm $value7_new
}
