# Top abstract supply pins
# Usage: tclsh flow/handoff/abstract_supply.tcl RAW_LEF POWER_TOML OUT_LEF

lassign $argv raw_file power_file out_file
source [file join [file dirname [info script]] .. top settings.tcl]
set pad_half [expr {$bump_pad / 2.0}]
set supplies {VDD VSS}

proc fail {message} {
  puts "abstract: FAIL, $message"
  exit 1
}

foreach file [list $raw_file $power_file] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}
set channel [open $raw_file]
set lines [split [read $channel] \n]
close $channel

# Read the die size and the M9 straps of each supply pin
set straps {VDD {} VSS {}}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^  END (\S+)} $line]} {
    set pin ""
  }
  if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {$pin in $supplies && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$layer ne "M9"} {
      fail "supply pin $pin has a shape on $layer, not M9"
    }
    dict lappend straps $pin [list $x0 $y0 $x1 $y1]
  }
}
if {![info exists width]} {
  fail "no SIZE in $raw_file"
}
foreach net $supplies {
  if {![llength [dict get $straps $net]]} {
    fail "no M9 strap of $net in $raw_file"
  }
}

# Read the bump feed points, three on each strap under a bump's pad
set channel [open $power_file]
set text [read $channel]
close $channel
set points {VDD {} VSS {}}
foreach net $supplies {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    fail "no sources of $net in $power_file"
  }
  foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body] {
    dict lappend points $net [list $x $y]
  }
}

# Find the strap under each feed point
proc strap_at {strap_list x} {
  foreach strap $strap_list {
    lassign $strap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1} {
      return $strap
    }
  }
  return ""
}

# Gather the feed points into bumps: points on one strap closer than the
# pad belong to one bump, and so do strap windows of one row under one pad
set bumps {VDD {} VSS {}}
foreach net $supplies {
  set by_strap {}
  foreach point [dict get $points $net] {
    lassign $point x y
    set strap [strap_at [dict get $straps $net] $x]
    if {$strap eq ""} {
      fail "$net feed point ($x, $y) lies on no M9 strap of $net"
    }
    dict lappend by_strap $strap $y
  }
  set windows {}
  dict for {strap ys} $by_strap {
    set ys [lsort -real $ys]
    set group [list [lindex $ys 0]]
    foreach y [lrange $ys 1 end] {
      if {$y - [lindex $group end] > $pad_half} {
        lappend windows [list $strap [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]]
        set group {}
      }
      lappend group $y
    }
    lappend windows [list $strap [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]]
  }
  set ports {}
  foreach window [lsort -real -index 1 [lsort -real -index {0 0} $windows]] {
    lassign $window strap center
    set x [lindex $strap 0]
    set placed 0
    for {set i 0} {$i < [llength $ports]} {incr i} {
      lassign [lindex $ports $i] port_x port_y
      if {abs($port_y - $center) < 1e-3 && abs($port_x - $x) <= $bump_pad} {
        lset ports $i 2 [concat [lindex $ports $i 2] [list $window]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend ports [list $x $center [list $window]]
    }
  }
  dict set bumps $net $ports
}

# Cut each strap window to the pad's height
proc window_rect {window pad_half} {
  lassign $window strap center
  lassign $strap x0 y0 x1 y1
  list $x0 [expr {max($y0, $center - $pad_half)}] $x1 [expr {min($y1, $center + $pad_half)}]
}

# Write the supply pins, one port per bump
proc supply_pin {net direction_use ports pad_half} {
  set text [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $direction_use ;"]
  foreach port $ports {
    lappend text "    PORT" "      LAYER M9 ;"
    foreach window [lindex $port 2] {
      lappend text [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[window_rect $window $pad_half]]
    }
    lappend text "    END"
  }
  lappend text "  END $net"
  return $text
}

# Block M9 everywhere but under the pads
proc m9_obstructions {straps bumps width height pad_half} {
  set windows {}
  dict for {net ports} $bumps {
    foreach port $ports {
      foreach window [lindex $port 2] {
        dict lappend windows [lindex $window 0] [window_rect $window $pad_half]
      }
    }
  }
  set all [lsort -real -index 0 [concat {*}[dict values $straps]]]
  set rects {}
  set x 0.0
  foreach strap $all {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $x} {
      lappend rects [list $x 0.0 $x0 $height]
    }
    set y 0.0
    set cuts [expr {[dict exists $windows $strap] ? [lsort -real -index 1 [dict get $windows $strap]] : {}}]
    foreach cut $cuts {
      lassign $cut -> cut_y0 -> cut_y1
      if {$cut_y0 > $y} {
        lappend rects [list $x0 $y $x1 $cut_y0]
      }
      set y $cut_y1
    }
    if {$y < $height} {
      lappend rects [list $x0 $y $x1 $height]
    }
    set x $x1
  }
  if {$x < $width} {
    lappend rects [list $x 0.0 $width $height]
  }
  set text [list "    LAYER M9 ;"]
  foreach rect $rects {
    lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
  return $text
}

# Rewrite the abstract: new supply pins, and the M9 obstruction
set output {}
set skip ""
set in_obs 0
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp "^  END $skip\\s*$" $line]} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)\s*$} $line -> net]} {
    set skip $net
    lappend output {*}[supply_pin $net [expr {$net eq "VDD" ? "POWER" : "GROUND"}] [dict get $bumps $net] $pad_half]
    continue
  }
  if {[regexp {^  OBS\s*$} $line]} {
    set in_obs 1
    lappend output $line
    continue
  }
  if {$in_obs && [regexp {^    LAYER M9 ;} $line]} {
    set in_obs 2
    continue
  }
  if {$in_obs == 2 && [regexp {^\s*RECT} $line]} {
    continue
  }
  if {$in_obs && [regexp {^  END\s*$} $line]} {
    lappend output {*}[m9_obstructions $straps $bumps $width $height $pad_half]
    set in_obs 0
  } elseif {$in_obs == 2} {
    set in_obs 1
  }
  lappend output $line
}

set note "# Supply pins at the bumps of [file tail $power_file], one port a bump, by flow/handoff/abstract_supply.tcl"
set channel [open $out_file w]
puts -nonewline $channel [join [linsert $output 1 $note] \n]
close $channel
foreach net $supplies {
  set windows 0
  foreach port [dict get $bumps $net] {
    incr windows [llength [lindex $port 2]]
  }
  puts "abstract: $net has [llength [dict get $bumps $net]] bump ports over $windows strap windows"
}
puts "abstract: wrote $out_file"
