# Place-and-route hook, finishing

# Check the wiring for opens, dead ends and rings by metal alone
set wiring_faults [check_wiring]
puts "finish: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
  error "finish: the wiring has $wiring_faults faults"
}
