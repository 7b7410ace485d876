# Resolved constraints of one mode

set level $::env(LEVEL)
set mode $::env(MODE)
set out_file $::env(OUT_FILE)
set_thread_count $::env(THREADS)
set mode_states {
  saf_top,func "scan_en and test_mode held low"
  saf_top,capture "scan_en held low, test_mode held high"
  saf_top,shift "scan_en free, test_mode held high"
  saf_tile,func "scan_en held low"
  saf_tile,capture "scan_en held low, test clock"
  saf_tile,shift "scan_en free, test clock"
}

# Load the routed level at both corners, so that the register chosen for
# the port budgets is the one nearest the mean arrival at each
read_db $::env(DB_FILE)
if {$level eq "saf_top"} {
  source $::env(FLOW_DIR)/top/corners.tcl
} else {
  source $::env(FLOW_DIR)/tile/corners.tcl
}
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# Read the mode's constraints on the built tree, and write them flat
set ::clock_tree_built 1
set sdc_file $::env(CONSTRAINTS_DIR)/${level}_$mode.sdc
read_sdc $sdc_file
set raw_file $out_file.raw
write_sdc $raw_file

# Name the mode and the budgets' reference above the written constraints
set periods [lmap clock [all_clocks] { format "%s %.0f ps" [get_name $clock] [get_property $clock period] }]
set header [list "# $level constraints, $mode mode ([dict get $mode_states $level,$mode], [join $periods {, }])" \
  "# Written by flow/handoff/mode_sdc.tcl from [file tail $sdc_file] and the files it sources, read on the routed" \
  "# database of $::env(DB_SOURCE) ([file tail $::env(DB_FILE)]) with the clock tree built. Times are in ps and loads in fF."]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set means [lmap corner {SS FF} { format "%.1f ps at %s" [mean_clock_arrival $name $corner] $corner }]
  lappend header "# Port budgets of $name count from its mean register arrival ([join $means {, }])."
}
set channel [open $raw_file]
set text [read $channel]
close $channel
set references {}
foreach {-> clock pin} [regexp -all -line -inline {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  lappend header "# Reference pin of $clock: $pin, the register nearest that mean at both corners."
}
lappend header "# Driving cells are named without their library, so that they bind at every corner." ""

# Drop the slow library's name from the driving cells
set text [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
set channel [open $out_file w]
puts -nonewline $channel [join $header \n]
puts -nonewline $channel $text
close $channel
file delete $raw_file
puts "sdc: wrote $out_file, [dict size $references] reference pins"
