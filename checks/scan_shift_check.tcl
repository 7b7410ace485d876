# Scan shift check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]
set check scan_shift
set options [parse_options $check $argv {
  netlists build/tile/4_place.v
  top saf_tile
  out build/checks/scan_shift/tile
  clocks "clk pclk"
  high "scan_en test_mode"
  bits 512
  seed 1
  sim ""
}]
set out [dict get $options out]
set top [dict get $options top]
set netlists [dict get $options netlists]
set sim [dict get $options sim]
puts "$check: $top from $netlists, into $out"

if {$sim eq ""} {
  fail $check "no simulator command given (--sim)"
}
require_files $check [list [lindex $sim 0] {*}$netlists]
file delete -force $out
file mkdir $out

# Read the netlists
set modules [read_netlists $check $netlists]
if {![dict exists $modules $top]} {
  fail $check "no module $top in $netlists"
}
puts "$check: read [dict size $modules] modules"

# Follow one hop of a chain from a net through buffers and inverters
# Returns every scan input, scan output port or scan input of a known
# module that the net reaches, each with the inversion on the way.
proc chain_terminals {modules index net} {
  set terminals {}
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted depth
    if {[dict exists $seen $net] || $depth > 32} {
      continue
    }
    dict set seen $net 1
    foreach port [dict get $index output_scan_ports] {
      if {[dict get $index ports $port] eq [list output $net]} {
        lappend terminals [list port $port $inverted]
      }
    }
    if {![dict exists $index loads $net]} {
      continue
    }
    foreach load [dict get $index loads $net] {
      lassign $load instance pin
      lassign [dict get $index pins $instance] master instance_pins
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend terminals [list flop $instance $inverted]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A" && [dict exists $instance_pins Y]} {
        lappend queue [list [dict get $instance_pins Y] $inverted [expr {$depth + 1}]]
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A" && [dict exists $instance_pins Y]} {
        lappend queue [list [dict get $instance_pins Y] [expr {!$inverted}] [expr {$depth + 1}]]
      } elseif {[dict exists $modules $master] && [regexp {^scan_in\[[0-9]+\]$} $pin]} {
        lappend terminals [list block $instance $pin $inverted]
      }
    }
  }
  return $terminals
}

# Tell whether both scan pins of a flop are held by a tie cell or a constant
proc scan_pins_tied {index instance} {
  set instance_pins [lindex [dict get $index pins $instance] 1]
  foreach pin {SI SE} {
    if {![dict exists $instance_pins $pin]} {
      return 0
    }
    set net [dict get $instance_pins $pin]
    if {$net eq "constant"} {
      continue
    }
    set tied 0
    foreach load [dict get $index loads $net] {
      lassign $load driver driver_pin
      if {[regexp {^TIE(LO|HI)} [lindex [dict get $index pins $driver] 0]] && $driver_pin in {L H}} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Trace every chain of a module from scan_in[n] to scan_out[n]
# A chain through a known module takes that module's own chain, traced once.
proc trace_module {check modules module_name} {
  global traced
  if {[info exists traced($module_name)]} {
    return $traced($module_name)
  }
  set index [index_module $check $modules $module_name]
  set inputs {}
  set outputs {}
  dict for {bit entry} [dict get $index ports] {
    if {[regexp {^scan_in\[([0-9]+)\]$} $bit -> number]} {
      lappend inputs $number
    }
    if {[regexp {^scan_out\[[0-9]+\]$} $bit]} {
      lappend outputs $bit
    }
  }
  dict set index output_scan_ports $outputs
  set inputs [lsort -integer $inputs]

  # Count the flip-flops that a chain must reach
  # A spare flop counts once an ECO has connected its SI or SE, so that a
  # spare stitched into a chain is held to it like any other scan flop.
  set scan_flops 0
  set other_flops {}
  set spare_flops 0
  dict for {instance entry} [dict get $index pins] {
    set master [lindex $entry 0]
    if {[regexp {(^|[/.\\])spare_[0-9]+_} $instance] && [scan_pins_tied $index $instance]} {
      incr spare_flops
      continue
    }
    if {[regexp {^SDF} $master]} {
      incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend other_flops $instance
    }
  }

  set chains {}
  set on_chain [dict create]
  foreach number $inputs {
    set net [lindex [dict get $index ports "scan_in\[$number\]"] 1]
    set length 0
    set inverted 0
    set result ""
    while {$result eq ""} {
      set terminals [chain_terminals $modules $index $net]
      if {[llength $terminals] == 0} {
        set result "broken after $length flops, net $net reaches no scan input"
        break
      }
      if {[llength $terminals] > 1} {
        set result "forks after $length flops, net $net reaches [llength $terminals] scan inputs"
        break
      }
      set terminal [lindex $terminals 0]
      switch [lindex $terminal 0] {
        port {
          lassign $terminal - port hop_inverted
          set inverted [expr {$inverted ^ $hop_inverted}]
          if {$port ne "scan_out\[$number\]"} {
            set result "ends at $port"
          } elseif {$length == 0} {
            set result "holds no flop"
          } else {
            set result ok
          }
        }
        flop {
          lassign $terminal - instance hop_inverted
          if {[dict exists $on_chain $instance]} {
            set result "reaches $instance a second time"
            break
          }
          dict set on_chain $instance $number
          incr length
          set inverted [expr {$inverted ^ $hop_inverted ^ 1}]
          set flop_pins [lindex [dict get $index pins $instance] 1]
          if {![dict exists $flop_pins QN]} {
            set result "flop $instance has no QN net"
            break
          }
          set net [dict get $flop_pins QN]
        }
        block {
          lassign $terminal - instance pin hop_inverted
          lassign [dict get $index pins $instance] master block_pins
          regexp {\[([0-9]+)\]} $pin -> block_chain
          set block [trace_module $check $modules $master]
          set block_result [dict get $block chains $block_chain]
          if {[lindex $block_result 0] ne "ok"} {
            set result "runs into a broken chain $block_chain of $instance"
            break
          }
          incr length [lindex $block_result 1]
          set inverted [expr {$inverted ^ $hop_inverted ^ [lindex $block_result 2]}]
          set out_pin "scan_out\[$block_chain\]"
          if {![dict exists $block_pins $out_pin]} {
            set result "$instance leaves $out_pin open"
            break
          }
          set net [dict get $block_pins $out_pin]
        }
      }
    }
    dict set chains $number [list $result $length $inverted]
  }
  set summary [dict create chains $chains scan_flops $scan_flops spare_flops $spare_flops \
    chained_flops [dict size $on_chain] other_flops $other_flops outputs [llength $outputs]]
  set traced($module_name) $summary
  return $summary
}

# Trace the chains
set summary [trace_module $check $modules $top]
foreach name [array names traced] {
  set module_summary $traced($name)
  puts [format "%s: module %s, %d chains, %d of %d scan flops on a chain, %d other flops, %d spare flops with tied scan pins left out" \
    $check $name [dict size [dict get $module_summary chains]] [dict get $module_summary chained_flops] \
    [dict get $module_summary scan_flops] [llength [dict get $module_summary other_flops]] [dict get $module_summary spare_flops]]
}
set chains [dict get $summary chains]
if {![dict size $chains]} {
  fail $check "$top has no scan_in port"
}
if {[dict keys $chains] ne [lsearch -all [dict keys $chains] *]} {
  fail $check "the scan inputs of $top are not numbered from 0 without a gap"
}
if {[dict get $summary outputs] != [dict size $chains]} {
  fail $check "$top has [dict size $chains] scan inputs and [dict get $summary outputs] scan outputs"
}
set failures {}
foreach name [array names traced] {
  set module_summary $traced($name)
  if {[dict get $module_summary chained_flops] != [dict get $module_summary scan_flops]} {
    lappend failures "[expr {[dict get $module_summary scan_flops] - [dict get $module_summary chained_flops]}] scan flops of $name on no chain"
  }
  if {[llength [dict get $module_summary other_flops]]} {
    lappend failures "[llength [dict get $module_summary other_flops]] flops of $name without scan, such as [lindex [dict get $module_summary other_flops] 0]"
  }
}

# Write the testbench's chain table
set chain_count [dict size $chains]
set lengths {}
set inversions {}
set traced_ok {}
dict for {number entry} $chains {
  lassign $entry result length inverted
  lappend lengths $length
  lappend inversions $inverted
  lappend traced_ok [expr {$result eq "ok"}]
  if {$result ne "ok"} {
    lappend failures "chain $number $result"
  }
}
set channel [open $out/scan_chains.svh w]
puts $channel "  localparam int CHAINS = $chain_count;"
puts $channel "  localparam int PATTERN_BITS = [dict get $options bits];"
puts $channel "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "  localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
puts $channel "  localparam bit TRACED \[CHAINS\] = '{[join $traced_ok {, }]};"
close $channel

# Connect the design in shift mode
set clocks [dict get $options clocks]
set high [dict get $options high]
set module [dict get $modules $top]
set channel [open $out/scan_dut.svh w]
puts $channel "  $top dut ("
set connections {}
dict for {port direction} [dict get $module ports] {
  if {$port eq "scan_in"} {
    set value scan_in
  } elseif {$port eq "scan_out"} {
    set value scan_out
  } elseif {$direction ne "input"} {
    set value ""
  } elseif {$port in $clocks} {
    set value shift_clock
  } elseif {$port in $high} {
    set value "1'b1"
  } else {
    set value "'0"
  }
  lappend connections "    .$port ($value)"
}
puts $channel [join $connections ",\n"]
puts $channel "  );"
close $channel

# Write the file list
set list_file $out/files.f
set channel [open $list_file w]
puts $channel "+incdir+[file normalize $out]"
puts $channel [file normalize checks/scan_shift_tb.sv]
foreach file $netlists {
  puts $channel [file normalize $file]
}
foreach model [lsearch -all -inline -not -glob [lsort [glob -nocomplain sim/*.sv]] *_ASAP7_75t_*] {
  puts $channel [file normalize $model]
}
puts $channel [file normalize [write_cell_models $check $out/cells.v]]
close $channel

# Shift a pattern through every traced chain
if {[lsearch $traced_ok 1] >= 0} {
  puts "$check: shifting [dict get $options bits] bits through [llength [lsearch -all $traced_ok 1]] chains, seed [dict get $options seed]"
  set code [run_logged [list {*}$sim scan_shift_tb [dict get $options seed] $list_file] $out/sim.log]
  set channel [open $out/sim.log]
  set log [read $channel]
  close $channel
  foreach {- number verdict} [regexp -all -inline -line {^scan_shift: chain ([0-9]+) .* (pass|FAIL)$} $log] {
    dict set simulated $number $verdict
  }
  dict for {number entry} $chains {
    if {[lindex $traced_ok $number] && (![info exists simulated] || ![dict exists $simulated $number])} {
      lappend failures "chain $number has no result from the simulation"
    } elseif {[lindex $traced_ok $number] && [dict get $simulated $number] ne "pass"} {
      lappend failures "chain $number shifts wrongly"
    }
  }
  if {$code != 0 && ![regexp {scan_shift: FAIL} $log]} {
    lappend failures "the simulator ended with code $code, see $out/sim.log"
  }
}

# Report every chain
dict for {number entry} $chains {
  lassign $entry result length inverted
  set shifted "not simulated"
  if {[info exists simulated] && [dict exists $simulated $number]} {
    set shifted "shift [dict get $simulated $number]"
  }
  puts [format "%s: chain %2d: %5d flops, %s, trace %s, %s" $check $number $length \
    [expr {$inverted ? "inverting" : "not inverting"}] $result $shifted]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "$check: $failure"
  }
  fail $check "[llength $failures] faults, see above"
}
puts "$check: PASS"
