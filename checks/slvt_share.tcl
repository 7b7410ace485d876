# SLVT share check

source [file join [file dirname [info script]] common.tcl]
set check slvt_share
set limit_percent 25.0

# Physical-only cells, which carry no logic and are left out of the count
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

if {![llength $argv]} {
  fail $check "no netlist or DEF given"
}
require_files $check $argv

# Count the masters of a Verilog netlist
proc netlist_masters {check file} {
  set masters [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
      if {$master in {module input output inout wire reg assign supply0 supply1}} {
        continue
      }
      dict incr masters $master
    }
  }
  close $channel
  return $masters
}

# Count the masters of a DEF, and hold them to the declared count
proc def_masters {check file} {
  set masters [dict create]
  set declared -1
  set inside 0
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict incr masters $master
      incr count
    }
  }
  close $channel
  if {$declared < 0} {
    fail $check "no COMPONENTS section in $file"
  }
  if {$count != $declared} {
    fail $check "$file declares $declared components and lists $count"
  }
  return $masters
}

set failures 0
foreach file $argv {
  if {[string match *.def $file]} {
    set masters [def_masters $check $file]
  } else {
    set masters [netlist_masters $check $file]
  }

  # Split standard cells by flavour
  set total 0
  set slvt 0
  set physical 0
  set others 0
  dict for {master number} $masters {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      incr others $number
    } elseif {[regexp $physical_pattern $master]} {
      incr physical $number
    } else {
      incr total $number
      if {$flavour eq "SL"} {
        incr slvt $number
      }
    }
  }
  if {$total == 0} {
    fail $check "no standard cells found in $file"
  }

  # Judge the share
  set share [expr {100.0 * $slvt / $total}]
  set verdict [expr {$share <= $limit_percent ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "%s: %s: %d SLVT of %d cells, %.1f%% (limit %.0f%%), %d tap and fill cells and %d macro instances left out, %s" \
    $check $file $slvt $total $share $limit_percent $physical $others $verdict]
}

if {$failures} {
  fail $check "$failures of [llength $argv] inputs above the SLVT limit"
}
puts "$check: PASS"
