# Netlist with a deliberate fault

# Tie one pin of the 200th scan flop low in a copy of the netlist
# Tying SI cuts that flop's chain in two. Tying SE keeps the chain whole in
# the netlist but makes the flop capture its data input while shifting.
# Tying CLK leaves the flop without a clock.
# The spare modes join the first spare flop to a chain behind the 200th
# flop or a later one that drives the next flop's SI directly:
# spare_stitched connects SI, SE and QN as an ECO must, spare_enable leaves
# SE tied, and spare_fork leaves the next flop on the old net.
lassign $argv mode source target
set modes {cut scan_enable clock spare_stitched spare_enable spare_fork}
if {$mode ni $modes} {
  puts stderr "netlist_fault: mode $mode is not one of $modes"
  exit 1
}

set channel [open $source]
set text [read $channel]
close $channel

set flops [regexp -all -inline -indices {\mSDFH[A-Za-z0-9_]+ [^;]*;} $text]
if {[llength $flops] < 200} {
  puts stderr "netlist_fault: only [llength $flops] scan flops in $source"
  exit 1
}

# Tie one pin of the 200th flop
if {$mode in {cut scan_enable clock}} {
  set pin [dict get {cut SI scan_enable SE clock CLK} $mode]
  lassign [lindex $flops 199] first last
  set flop [string range $text $first $last]
  if {![regsub "\\.$pin\\(\[^()\]*\\)" $flop ".$pin\(1'b0\)" faulty]} {
    puts stderr "netlist_fault: no $pin pin on [lindex $flop 1]"
    exit 1
  }
  set text [string replace $text $first $last $faulty]
  set message "$pin of [lindex $flop 1] tied low"
}

# Net on one pin of an instance statement
proc pin_net {statement pin} {
  if {[regexp "\\.$pin\\((\[^()\]*)\\)" $statement -> net]} {
    return $net
  }
  return ""
}

# Find the first spare flop
if {$mode ni {cut scan_enable clock}} {
  set spare ""
  foreach range $flops {
    set statement [string range $text {*}$range]
    if {[regexp {^\S+ \\?\S*spare_[0-9]+_flop_[0-9]+ } $statement]} {
      set spare $statement
      break
    }
  }
  if {$spare eq ""} {
    puts stderr "netlist_fault: no spare flop in $source"
    exit 1
  }

  # Find a flop from the 200th on whose QN drives the next flop's SI directly
  set driver ""
  foreach range [lrange $flops 199 end] {
    set statement [string range $text {*}$range]
    set net [pin_net $statement QN]
    if {$net eq "" || [set position [string first ".SI($net)" $text]] < 0} {
      continue
    }
    foreach next_range $flops {
      lassign $next_range first last
      if {$position > $first && $position < $last} {
        set driver $statement
        set next [string range $text $first $last]
        break
      }
    }
    if {$driver ne ""} {
      break
    }
  }
  if {$driver eq ""} {
    puts stderr "netlist_fault: no flop from the 200th on drives a scan flop's SI directly"
    exit 1
  }

  # Connect the spare flop behind the driver on a new net
  set chain_net [pin_net $driver QN]
  set tie_net [pin_net $spare SI]
  if {[string first "wire $tie_net;" $text] < 0} {
    puts stderr "netlist_fault: no wire $tie_net declared in $source"
    exit 1
  }
  set stitched $spare
  regsub {\.SI\([^()]*\)} $stitched ".QN(spare_scan_net),\n    .SI($chain_net)" stitched
  if {$mode ne "spare_enable"} {
    regsub {\.SE\([^()]*\)} $stitched ".SE([pin_net $driver SE])" stitched
  }
  set replacements [list $spare $stitched "wire $tie_net;" "wire $tie_net;\n wire spare_scan_net;"]
  if {$mode ne "spare_fork"} {
    lappend replacements $next [string map [list ".SI($chain_net)" ".SI(spare_scan_net)"] $next]
  }
  set text [string map $replacements $text]
  set message "[lindex $spare 1] joined behind [lindex $driver 1] ahead of [lindex $next 1] ($mode)"
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "netlist_fault: $message in $target"
