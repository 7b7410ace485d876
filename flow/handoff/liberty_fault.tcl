# Bad copies of a timing view
# Usage: tclsh flow/handoff/liberty_fault.tcl drop_pin PIN IN OUT
#        tclsh flow/handoff/liberty_fault.tcl shift_setup PIN PS IN OUT

set fault [lindex $argv 0]
switch -- $fault {
  drop_pin { lassign $argv -> pin in_file out_file }
  shift_setup { lassign $argv -> pin shift in_file out_file }
  default {
    puts "liberty_fault: FAIL, unknown fault $fault"
    exit 1
  }
}
set channel [open $in_file]
set lines [split [read $channel] \n]
close $channel

# Find the pin's group by its braces
regsub -all {[][\\.*+?(){}^$|]} $pin {\\&} pattern
set first [lsearch -regexp $lines "^\\s*pin\\(\"$pattern\"\\) \{"]
if {$first < 0} {
  puts "liberty_fault: FAIL, no pin $pin in $in_file"
  exit 1
}
set depth 0
for {set last $first} {$last < [llength $lines]} {incr last} {
  set line [lindex $lines $last]
  incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
  if {$depth == 0} {
    break
  }
}

if {$fault eq "drop_pin"} {
  set lines [lreplace $lines $first $last]
  puts "liberty_fault: dropped pin $pin, lines [expr {$first + 1}] to [expr {$last + 1}]"
} else {

  # Add the shift to every value of the pin's setup checks
  set in_setup 0
  set changed 0
  for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {timing_type : (\S+);} $line -> type]} {
      set in_setup [string match setup_* $type]
    }
    if {$in_setup && [regexp {^([^"]*")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $shift}] }] ,]
      lset lines $index "$head$numbers$tail"
      incr changed
    }
  }
  if {!$changed} {
    puts "liberty_fault: FAIL, pin $pin has no setup values"
    exit 1
  }
  puts "liberty_fault: shifted $changed rows of the setup checks of $pin by $shift ps"
}

set channel [open $out_file w]
puts -nonewline $channel [join $lines \n]
close $channel
