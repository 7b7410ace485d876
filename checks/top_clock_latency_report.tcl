# Top clock latency report

source [file join [file dirname [info script]] common.tcl]
set check top_clock_latency
set options [parse_options $check $argv {
  top-netlist build/top/final.v
  top-spef build/top/final.spef
  tile-netlist build/tile/final.v
  tile-spef build/tile/final.spef
  sdc constraints/saf_top_func.sdc
  corners "SS TT FF"
  out build/checks/top_clock_latency
  report build/checks/top_clock_latency/saf_top_clock_latency.rpt
  sta "sta -no_splash -threads 2 -exit"
}]
set out [dict get $options out]
set inputs [lmap key {top-netlist top-spef tile-netlist tile-spef sdc} { dict get $options $key }]
require_files $check $inputs
file mkdir $out
puts "$check: [dict get $options top-netlist] over [dict get $options tile-netlist], into $out"

# Every clock must reach every group that it clocks
set expected {
  clk {registers top_registers tile_registers lanes_in trig sums_out scan_in scan_out sram_clock_pins}
  pclk {registers top_registers apb_in apb_out scan_in scan_out}
}
set labels {
  registers "all registers"
  top_registers "top's own registers"
  tile_registers "tile registers"
  lanes_in "lanes in"
  trig "trig"
  sums_out "sums out"
  apb_in "APB in"
  apb_out "APB out"
  scan_in "scan in"
  scan_out "scan out"
  sram_clock_pins "SRAM clock pins"
}

# Measure each corner in a run of its own
set failures {}
set rows {}
foreach corner [dict get $options corners] {
  set ::env(LATENCY_CORNER) $corner
  set ::env(LATENCY_TOP_NETLIST) [dict get $options top-netlist]
  set ::env(LATENCY_TOP_SPEF) [dict get $options top-spef]
  set ::env(LATENCY_TILE_NETLIST) [dict get $options tile-netlist]
  set ::env(LATENCY_TILE_SPEF) [dict get $options tile-spef]
  set ::env(LATENCY_SDC) [file normalize [dict get $options sdc]]
  set ::env(LATENCY_RESULT) $out/$corner.result
  file delete $out/$corner.result
  puts "$check: measuring $corner"
  set code [run_logged [list {*}[dict get $options sta] [file normalize checks/top_clock_latency.tcl]] $out/$corner.log]
  if {$code != 0 || ![file isfile $out/$corner.result]} {
    lappend failures "$corner did not finish (code $code), see $out/$corner.log"
    continue
  }

  # Read the figures of each clock and group, derated and plain
  set figures {}
  set channel [open $out/$corner.result]
  while {[gets $channel line] >= 0} {
    lassign $line clock group derate count unclocked earliest mean latest
    dict set figures $clock $group $derate [list $count $unclocked $earliest $mean $latest]
  }
  close $channel
  dict for {clock groups} $expected {
    foreach group $groups {
      foreach derate {derated plain} {
        if {![dict exists $figures $clock $group $derate]} {
          lappend failures "$corner $clock $group: no $derate figures"
          continue
        }
        lassign [dict get $figures $clock $group $derate] count unclocked
        if {$count == 0 || $unclocked > 0} {
          lappend failures "$corner $clock $group: $count pins with a clock arrival, $unclocked without"
        }
      }
      if {![dict exists $figures $clock $group plain]} {
        continue
      }
      lassign [dict get $figures $clock $group derated] count unclocked derated_min derated_mean derated_max
      lassign [dict get $figures $clock $group plain] -> -> plain_min plain_mean plain_max
      lappend rows [format "%-6s %-5s %-20s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $clock \
        [dict get $labels $group] $count $derated_min $derated_mean $derated_max $plain_min $plain_mean $plain_max]
    }
  }
}

# Write the report
file mkdir [file dirname [dict get $options report]]
set report [open [dict get $options report] w]
foreach channel [list stdout $report] {
  puts $channel "Clock latency of saf_top from its clk and pclk pins, flat over the 16 tiles, in ps"
  puts $channel "Netlists [dict get $options top-netlist] and [dict get $options tile-netlist]"
  puts $channel "Parasitics [dict get $options top-spef], and [dict get $options tile-spef] for every tile"
  puts $channel "Constraints [dict get $options sdc] without port drivers, propagated clocks"
  puts $channel ""
  puts $channel "Each corner is timed in a session of its own. Derated figures carry the constraints'"
  puts $channel "5% on-chip derate, early for the minimum and late for the maximum; plain figures carry"
  puts $channel "none. The mean is taken over the midpoints of each pin's early and late arrival, as the"
  puts $channel "port budgets count it. A port group's registers are those that capture from the ports"
  puts $channel "(inputs) or launch to them (outputs), inside the tiles too. Rising edges only."
  puts $channel ""
  puts $channel [format "%-6s %-5s %-20s %6s %26s %26s" "" "" "" "" "derated" "plain"]
  puts $channel [format "%-6s %-5s %-20s %6s %8s %8s %8s %8s %8s %8s" corner clock group pins min mean max min mean max]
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
