# Hand-off readback

source [file join [file dirname [info script]] common.tcl]
set check handoff_readback

# The tolerance of 5 ps is a quarter of the 20 ps skew budget between the top
# and the tiles, and below the thinnest hold slack at FF (+5.6 ps), so a view
# that is wrong by enough to hide a hold miss at the block's ports fails.
set options [parse_options $check $argv {
  handoff build/handoff
  power signoff/saf_top_power.toml
  corners "SS TT FF"
  tolerance 5.0
  out build/handoff_test/readback
  sta "sta -no_splash -threads 2 -exit"
  openroad "openroad -no_splash -threads 2 -exit"
}]
set handoff [dict get $options handoff]
set out [dict get $options out]
set tolerance [dict get $options tolerance]
file mkdir $out
puts "$check: reading $handoff back, tolerance $tolerance ps, into $out"
set failures {}

# Need every file that the README lists, and a line in it for every file
require_files $check [list $handoff/README.rst [dict get $options power]]
set channel [open $handoff/README.rst]
set listed {}
set in_files 0
foreach line [split [read $channel] \n] {
  if {$line eq "Files"} {
    set in_files 1
  }
  if {$in_files && [regexp {^   \* - ``([^`]+)``} $line -> name]} {
    lappend listed $name
  }
}
close $channel
set present [lmap path [glob -nocomplain -directory $handoff -tails *] { if {$path eq "README.rst"} continue; set path }]
foreach name $listed {
  if {$name ni $present} {
    lappend failures "$name is listed in the README but missing"
  }
}
foreach name $present {
  if {$name ni $listed} {
    lappend failures "$name is not listed in the README"
  }
}
puts "$check: README lists [llength $listed] files, [llength $present] present"
set needed [list $handoff/saf_top.lef $handoff/saf_top.v $handoff/saf_tile.v]
foreach corner [dict get $options corners] {
  set suffix [string tolower $corner]
  lappend needed $handoff/saf_top_$suffix.lib $handoff/saf_top_$suffix.spef $handoff/saf_tile_$suffix.spef
}
foreach file $needed {
  if {![file isfile $file]} {
    fail $check "missing input $file"
  }
}

# Read a result file into a list of lines
proc read_result {file} {
  set channel [open $file]
  set lines {}
  while {[gets $channel line] >= 0} {
    lappend lines $line
  }
  close $channel
  return $lines
}

# Read each corner's view on a test die, and time the same paths flat
set rows {}
set checked_abstract 0
foreach corner [dict get $options corners] {
  set suffix [string tolower $corner]
  set ::env(READBACK_CORNER) $corner
  set ::env(READBACK_CONSTRAINTS) [file normalize checks/handoff_readback_arcs.tcl]
  set ::env(READBACK_LEF) $handoff/saf_top.lef
  set ::env(READBACK_LIB) $handoff/saf_top_$suffix.lib
  set ::env(READBACK_WORK) $out/die_$suffix
  set ::env(READBACK_RESULT) $out/view_$suffix.result
  file delete $out/view_$suffix.result $out/flat_$suffix.result
  puts "$check: $corner, view on a test die"
  set code [run_logged [list {*}[dict get $options openroad] [file normalize checks/handoff_readback_macro.tcl]] $out/view_$suffix.log]
  if {$code != 0 || ![file isfile $out/view_$suffix.result]} {
    lappend failures "$corner view did not read back (code $code), see $out/view_$suffix.log"
    continue
  }
  set ::env(READBACK_TOP_NETLIST) $handoff/saf_top.v
  set ::env(READBACK_TILE_NETLIST) $handoff/saf_tile.v
  set ::env(READBACK_TOP_SPEF) $handoff/saf_top_$suffix.spef
  set ::env(READBACK_TILE_SPEF) $handoff/saf_tile_$suffix.spef
  set ::env(READBACK_RESULT) $out/flat_$suffix.result
  puts "$check: $corner, flat over the tiles"
  set code [run_logged [list {*}[dict get $options sta] [file normalize checks/handoff_readback_flat.tcl]] $out/flat_$suffix.log]
  if {$code != 0 || ![file isfile $out/flat_$suffix.result]} {
    lappend failures "$corner flat timing did not finish (code $code), see $out/flat_$suffix.log"
    continue
  }

  # Sort the figures of both sessions
  set view {lib_pin {} lef_pin {} arc {} supply {}}
  foreach line [read_result $out/view_$suffix.result] {
    switch -- [lindex $line 0] {
      lib_pin { dict set view lib_pin [lindex $line 1] [lindex $line 2] }
      lef_pin { dict set view lef_pin [lindex $line 1] [lrange $line 2 end] }
      arc { dict set view arc [lindex $line 1] [lindex $line 2] }
      supply { dict lappend view supply [lrange $line 1 end] }
      default { dict set view [lindex $line 0] [lrange $line 1 end] }
    }
  }
  set flat {port {} arc {}}
  foreach line [read_result $out/flat_$suffix.result] {
    dict set flat [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }

  # Need every port of the netlist in the view, with its direction
  set ports [dict get $flat port]
  if {![dict size $ports]} {
    lappend failures "$corner: the netlist gave no ports"
  }
  dict for {name direction} $ports {
    if {![dict exists $view lib_pin $name]} {
      lappend failures "$corner: port $name is missing in the Liberty"
    } elseif {[dict get $view lib_pin $name] ne $direction} {
      lappend failures "$corner: port $name is $direction in the netlist and [dict get $view lib_pin $name] in the Liberty"
    }
  }
  dict for {name direction} [dict get $view lib_pin] {
    if {![dict exists $ports $name]} {
      lappend failures "$corner: Liberty pin $name is no port of the netlist"
    }
  }
  puts "$check: $corner, [dict size $ports] ports, [dict size [dict get $view lib_pin]] Liberty pins"

  # Check the abstract and the placement once
  if {!$checked_abstract} {
    set checked_abstract 1
    lassign [dict get $view size] width height class
    puts "$check: abstract $width x $height um, class $class, [dict size [dict get $view lef_pin]] pins"
    if {$class ne "BLOCK"} {
      lappend failures "the abstract's class is $class, not BLOCK"
    }
    dict for {name direction} $ports {
      if {![dict exists $view lef_pin $name]} {
        lappend failures "port $name is missing in the LEF"
        continue
      }
      lassign [dict get $view lef_pin $name] io_type signal layers
      if {[string tolower $io_type] ne $direction || $signal ne "SIGNAL" || ![llength $layers]} {
        lappend failures "LEF pin $name is $io_type $signal on {$layers}, the netlist has a $direction port"
      }
    }
    foreach net {VDD VSS} type {POWER GROUND} {
      if {![dict exists $view lef_pin $net]} {
        lappend failures "the LEF has no supply pin $net"
      } elseif {[lrange [dict get $view lef_pin $net] 1 2] ne [list $type M9]} {
        lappend failures "LEF pin $net is [dict get $view lef_pin $net], not $type on M9 alone"
      }
    }
    set obstructed [dict get $view obstructions]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $obstructed} {
        lappend failures "the LEF has no obstruction on $layer"
      }
    }
    puts "$check: obstructions on $obstructed"

    # Need each bump's feed points on a supply port of its own net
    set channel [open [dict get $options power]]
    set text [read $channel]
    close $channel
    foreach net {VDD VSS} {
      if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
        lappend failures "no bumps of $net in [dict get $options power]"
        continue
      }
      set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body]
      set fed 0
      set ports_used {}
      foreach {-> x y} $points {
        set owner ""
        foreach shape [dict get $view supply] {
          lassign $shape shape_net port layer x0 y0 x1 y1
          if {$x >= $x0 - 1e-3 && $x <= $x1 + 1e-3 && $y >= $y0 - 1e-3 && $y <= $y1 + 1e-3} {
            set owner $shape_net
            dict set ports_used $port 1
            break
          }
        }
        if {$owner eq $net} {
          incr fed
        } else {
          lappend failures "bump point $net ($x, $y) lies on [expr {$owner eq "" ? "no supply pin" : "pin $owner"}]"
        }
      }
      set port_count [llength [lsort -unique [lmap shape [dict get $view supply] { if {[lindex $shape 0] ne $net} continue; lindex $shape 1 }]]]
      puts "$check: $net, $fed of [expr {[llength $points] / 3}] bump feed points on the $port_count ports of its pin"
    }

    lassign [dict get $view placement] inside placement_ok message
    if {!$inside} {
      lappend failures "the placed macro does not lie inside the test die"
    }
    if {!$placement_ok} {
      lappend failures "check_placement failed on the test die: $message"
    }
    puts "$check: test die, inside $inside, check_placement [expr {$placement_ok ? "clean" : "failed"}]"
  }

  # Compare the view's arcs with the flat paths
  foreach name [lsort [dict keys [dict get $flat arc]]] {
    set flat_value [dict get $flat arc $name]
    if {![dict exists $view arc $name]} {
      lappend failures "$corner $name: no figure from the view"
      continue
    }
    set view_value [dict get $view arc $name]
    set difference [expr {$view_value - $flat_value}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "MISMATCH"}]
    if {$verdict ne "ok"} {
      lappend failures [format "%s %s: view %.2f ps, flat %.2f ps, %+.2f ps" $corner $name $view_value $flat_value $difference]
    }
    lappend rows [format "%-3s %-34s %9.2f %9.2f %+8.2f  %s" $corner $name $view_value $flat_value $difference $verdict]
  }
  if {[dict size [dict get $flat arc]] != 8} {
    lappend failures "$corner: [dict size [dict get $flat arc]] flat figures in place of 8"
  }
}

# Write the report
set report [open $out/handoff_readback.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Readback of $handoff: saf_top's timing views against flat timing, in ps"
  puts $channel "Both sides see the clocks and data enter with no driver and no delay, 10 fF on the outputs,"
  puts $channel "the constraints' 5% derate and no uncertainty. Tolerance $tolerance ps."
  puts $channel ""
  puts $channel [format "%-3s %-34s %9s %9s %8s  %s" corner figure view flat diff verdict]
  foreach row $rows {
    puts $channel $row
  }
  foreach failure $failures {
    puts $channel "$check: $failure"
  }
}
close $report
if {[llength $failures]} {
  fail $check "[llength $failures] faults, see $out/handoff_readback.rpt"
}
puts "$check: PASS, report in $out/handoff_readback.rpt"
