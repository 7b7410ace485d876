# Flat timing check across the hierarchy

source [file join [file dirname [info script]] common.tcl]
set check flat_timing
set options [parse_options $check $argv {
  top-netlist build/top/final.v
  tile-netlist build/tile/final.v
  top-spef build/top/final.spef
  tile-spef build/tile/final.spef
  clocks propagated
  corners "SS FF"
  modes "func capture shift"
  out build/checks/flat_timing/final
  sta "sta -no_splash -threads 2 -exit"
}]

# Clock limits of the specification, judged on derated SS latency in mission mode
set insertion_limit 595.0
set skew_limit 100.0
set judged_corner SS
set judged_mode func

set out [dict get $options out]
set clocks [dict get $options clocks]
set top_spef [dict get $options top-spef]
set tile_spef [dict get $options tile-spef]
if {$clocks ni {propagated ideal}} {
  fail $check "clocks must be propagated or ideal, not $clocks"
}
set inputs [list [dict get $options top-netlist] [dict get $options tile-netlist]]
foreach spef [list $top_spef $tile_spef] {
  if {$spef ne "none"} {
    lappend inputs $spef
  }
}
require_files $check $inputs
file mkdir $out
puts "$check: [dict get $options top-netlist] over [dict get $options tile-netlist], $clocks clocks, into $out"

# Time each corner and mode in a run of its own
set failures {}
set notes {}
set rows {}
set port_rows {}
foreach corner [dict get $options corners] {
  foreach mode [dict get $options modes] {
    set name ${corner}_$mode
    file delete $out/$name.result
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CLOCKS) $clocks
    set ::env(FLAT_TOP_NETLIST) [dict get $options top-netlist]
    set ::env(FLAT_TILE_NETLIST) [dict get $options tile-netlist]
    set ::env(FLAT_TOP_SPEF) [expr {$top_spef eq "none" ? "" : $top_spef}]
    set ::env(FLAT_TILE_SPEF) [expr {$tile_spef eq "none" ? "" : $tile_spef}]
    set ::env(FLAT_CONSTRAINTS) [file normalize constraints]
    set ::env(FLAT_RESULT) $out/$name.result
    set ::env(FLAT_REPORT) $out/$name.rpt
    puts "$check: timing $corner $mode"
    set start [clock seconds]
    set code [run_logged [list {*}[dict get $options sta] [file normalize checks/flat_timing.tcl]] $out/$name.log]
    puts "$check: $corner $mode took [expr {[clock seconds] - $start}] s"

    # Read the run's figures
    if {$code != 0 || ![file isfile $out/$name.result]} {
      lappend failures "$corner $mode did not finish (code $code), see $out/$name.log"
      continue
    }
    set channel [open $out/$name.result]
    set result [dict create]
    while {[gets $channel line] >= 0} {
      dict set result [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    set missing {}
    set keys {parasitics setup_wns setup_tns hold_wns hold_tns latency_clk unclocked_registers
      port_hold_lane_data port_hold_lane_frame port_hold_lane_valid port_hold_trig}
    if {$clocks eq "propagated"} {
      lappend keys reference_clk
    }
    foreach key $keys {
      if {![dict exists $result $key]} {
        lappend missing $key
      }
    }
    if {[llength $missing]} {
      lappend failures "$corner $mode gave no [join $missing {, }], see $out/$name.log"
      continue
    }

    # Judge setup and hold
    set setup [dict get $result setup_wns]
    set hold [dict get $result hold_wns]
    if {$setup < 0} {
      lappend failures [format "%s %s setup WNS %.1f ps" $corner $mode $setup]
    }
    if {$hold < 0} {
      lappend failures [format "%s %s hold WNS %.1f ps" $corner $mode $hold]
    }
    if {![dict get $result parasitics]} {
      lappend failures "$corner $mode timed without parasitics"
    }
    if {[dict exists $result annotation]} {
      lassign [dict get $result annotation] unannotated partial
      lappend notes "$corner $mode: $unannotated drivers without parasitics, $partial in part"
    }

    # Judge the clock
    lassign [dict get $result latency_clk] earliest latest pins unclocked
    set latency "no clock arrival"
    if {$clocks eq "ideal"} {
      set latency "not measured"
    } elseif {$pins > 0} {
      set skew [expr {$latest - $earliest}]
      set latency [format "%.1f to %.1f ps, skew %.1f ps, %d pins" $earliest $latest $skew $pins]
      if {$unclocked > 0} {
        append latency ", $unclocked without arrival"
      }
    }
    set unclocked_registers [dict get $result unclocked_registers]
    if {$unclocked_registers > 0} {
      append latency ", $unclocked_registers registers unclocked"
    }
    if {$corner eq $judged_corner && $mode eq $judged_mode} {
      if {$unclocked_registers > 0} {
        lappend failures "$corner $mode: $unclocked_registers registers reached by no clock"
      }
      if {$clocks eq "ideal"} {
        lappend failures "insertion delay and skew not measured, because the clocks are ideal"
      } elseif {$pins == 0 || $unclocked > 0} {
        lappend failures "$corner $mode: $latency"
      } else {
        if {$latest > $insertion_limit} {
          lappend failures [format "insertion delay %.1f ps above %.0f ps" $latest $insertion_limit]
        }
        if {$skew > $skew_limit} {
          lappend failures [format "skew %.1f ps above %.0f ps" $skew $skew_limit]
        }
      }
    }
    lappend rows [format "%-3s %-8s %9.1f %11.1f %9.1f %11.1f   %s" $corner $mode $setup \
      [dict get $result setup_tns] $hold [dict get $result hold_tns] $latency]

    # Keep the port budgets' reference and the hold of the lane and trigger ports
    set port_row [format "%-3s %-8s" $corner $mode]
    if {[dict exists $result reference_clk]} {
      lassign [dict get $result reference_clk] mean early late pin
      append port_row [format " %9.1f %9.1f %9.1f" $mean $early $late]
    } else {
      append port_row [format " %9s %9s %9s" - - -]
    }
    foreach group {lane_data lane_frame lane_valid trig} {
      set slack [lindex [dict get $result port_hold_$group] 0]
      if {$slack eq "none"} {
        append port_row [format " %10s" untimed]
      } else {
        append port_row [format " %10.1f" $slack]
      }
    }
    if {[dict exists $result reference_clk]} {
      append port_row "   $pin"
    }
    lappend port_rows $port_row
  }
}

# Write the summary
set header [format "%-3s %-8s %9s %11s %9s %11s   %s" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" "clk latency, derated"]
set summary [open $out/summary.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Flat timing of saf_top over saf_tile, $clocks clocks, times in ps"
  puts $channel "Top [dict get $options top-netlist], parasitics $top_spef"
  puts $channel "Tile [dict get $options tile-netlist], parasitics $tile_spef"
  puts $channel [format "Limits at %s %s: insertion %.0f ps, skew %.0f ps" $judged_corner $judged_mode $insertion_limit $skew_limit]
  puts $channel $header
  foreach row $rows {
    puts $channel $row
  }
  if {$clocks eq "propagated"} {
    puts $channel "Port budgets of clk count from the mean arrival over the top's own registers, from the pin nearest it"
  } else {
    puts $channel "Port budgets of clk count from the ideal clock edge"
  }
  puts $channel [format "%-3s %-8s %9s %9s %9s %10s %10s %10s %10s   %s" corner mode mean "pin early" "pin late" \
    lane_data lane_frame lane_valid trig "reference pin"]
  foreach row $port_rows {
    puts $channel $row
  }
  foreach note [lsort -unique $notes] {
    puts $channel $note
  }
  foreach failure $failures {
    puts $channel "$check: $failure"
  }
}
close $summary
if {[llength $failures]} {
  fail $check "[llength $failures] faults, see $out/summary.rpt"
}
puts "$check: PASS"
