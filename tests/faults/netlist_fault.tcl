# Netlist with a deliberate fault

# Tie one pin of the 200th scan flop low in a copy of the netlist
# Tying SI cuts that flop's chain in two. Tying SE keeps the chain whole in
# the netlist but makes the flop capture its data input while shifting.
# Tying CLK leaves the flop without a clock.
lassign $argv mode source target
set pin [dict get {cut SI scan_enable SE clock CLK} $mode]

set channel [open $source]
set text [read $channel]
close $channel

set flops [regexp -all -inline -indices {\mSDFH[A-Za-z0-9_]+ [^;]*;} $text]
if {[llength $flops] < 200} {
  puts stderr "netlist_fault: only [llength $flops] scan flops in $source"
  exit 1
}
lassign [lindex $flops 199] first last
set flop [string range $text $first $last]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $flop ".$pin\(1'b0\)" faulty]} {
  puts stderr "netlist_fault: no $pin pin on [lindex $flop 1]"
  exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [string replace $text $first $last $faulty]
close $channel
puts "netlist_fault: $pin of [lindex $flop 1] tied low in $target"
