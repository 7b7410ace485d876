# Tile clock latency report

source [file join [file dirname [info script]] common.tcl]
set check clock_latency
set options [parse_options $check $argv {
  netlist build/tile/final.v
  spef build/tile/final.spef
  sdc constraints/saf_tile_view.sdc
  corners "SS TT FF"
  out build/checks/clock_latency/final
  report build/checks/clock_latency/final/saf_tile_clock_latency.rpt
  sta "sta -no_splash -threads 2 -exit"
}]
set out [dict get $options out]
set spef [dict get $options spef]
set inputs [list [dict get $options netlist] [dict get $options sdc]]
if {$spef ne "none"} {
  lappend inputs $spef
}
require_files $check $inputs
file mkdir $out
puts "$check: [dict get $options netlist], parasitics $spef, into $out"

# Measure each corner in a run of its own
set failures {}
set rows {}
foreach corner [dict get $options corners] {
  set ::env(LATENCY_CORNER) $corner
  set ::env(LATENCY_NETLIST) [dict get $options netlist]
  set ::env(LATENCY_SPEF) [expr {$spef eq "none" ? "" : $spef}]
  set ::env(LATENCY_SDC) [file normalize [dict get $options sdc]]
  set ::env(LATENCY_RESULT) $out/$corner.result
  file delete $out/$corner.result
  puts "$check: measuring $corner"
  set code [run_logged [list {*}[dict get $options sta] [file normalize checks/clock_latency.tcl]] $out/$corner.log]
  if {$code != 0 || ![file isfile $out/$corner.result]} {
    lappend failures "$corner did not finish (code $code), see $out/$corner.log"
    continue
  }

  # Read the figures of each pin group
  set channel [open $out/$corner.result]
  set groups [dict create]
  while {[gets $channel line] >= 0} {
    dict set groups [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach group {registers gates} {
    if {![dict exists $groups $group]} {
      lappend failures "$corner gave no figures for $group"
      continue
    }
    lassign [dict get $groups $group] count unclocked earliest mean latest
    if {$count == 0 || $unclocked > 0} {
      lappend failures "$corner $group: $count pins with a clock arrival, $unclocked without"
    }
    lappend rows [format "%-6s %-10s %6d %8.1f %8.1f %8.1f" $corner $group $count $earliest $mean $latest]
  }
}
if {$spef eq "none"} {
  lappend failures "measured without parasitics"
}

# Write the report
file mkdir [file dirname [dict get $options report]]
set report [open [dict get $options report] w]
foreach channel [list stdout $report] {
  puts $channel "Clock insertion delay of saf_tile from the clk pin, without on-chip derate, in ps"
  puts $channel "Netlist [dict get $options netlist], parasitics $spef"
  puts $channel "Constraints [dict get $options sdc], propagated clock, no driving cell on clk"
  puts $channel ""
  puts $channel [format "%-6s %-10s %6s %8s %8s %8s" corner pins count min mean max]
  foreach row $rows {
    puts $channel $row
  }
  foreach failure $failures {
    puts $channel "$check: $failure"
  }
}
close $report
if {[llength $failures]} {
  fail $check "[llength $failures] faults, see [dict get $options report]"
}
puts "$check: PASS, report in [dict get $options report]"
