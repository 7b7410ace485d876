# Route rework on a finished top

# Read the inputs from the environment
proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "route_rework: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}
set routed_db [setting ROUTE_REWORK_ROUTED]
set released_def [setting ROUTE_REWORK_RELEASED]
set out_dir [setting ROUTE_REWORK_OUT]
foreach file [list $routed_db $released_def] {
  if {![file isfile $file]} {
    puts "route_rework: FAIL, missing input $file"
    exit 1
  }
}
file mkdir $out_dir

# Write the top as the detailed router left it
puts "route_rework: reading $routed_db"
read_db $routed_db
set routed_def $out_dir/routed.def
write_def $routed_def
set net_count [llength [[ord::get_db_block] getNets]]

# Compare every net's pins and wires with the finished top's view
set report $out_dir/route_rework.rpt
if {[catch {exec python3 [file dirname [info script]]/route_diff.py --old $released_def --new $routed_def --out $report} message]} {
  puts $message
  puts "route_rework: FAIL, the comparison did not run"
  exit 1
}
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set joined ""
set rerouted ""
foreach line $lines {
  regexp {^nets whose pins changed: ([0-9]+)} $line -> joined
  regexp {^nets rerouted with the same pins: ([0-9]+)} $line -> rerouted
}
if {$joined eq "" || $rerouted eq ""} {
  puts "route_rework: FAIL, no net counts in $report"
  exit 1
}

# Fail on any net that the route with nothing to do changed
foreach line [lrange [lsearch -all -inline -regexp $lines {^  (joined|rerouted) }] 0 19] {
  puts "route_rework: $line"
}
if {$joined + $rerouted > 0} {
  puts "route_rework: FAIL, $rerouted of $net_count nets rerouted and $joined with changed pins, see $report"
  exit 1
}
puts "route_rework: PASS, none of $net_count nets rerouted"
