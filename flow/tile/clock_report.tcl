# Clock arrival report

# Report the late arrival at the register clock pins, clock gates left out
proc report_clock_arrivals {stage} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "$stage: no register has a clock arrival"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s: clock arrival at %d registers, late, derated: min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $stage [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
