# Cell counts of a netlist

lassign $argv netlist_file report_file
set slvt_limit 0.25

# Read cell areas from the SS libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set area [dict create]
foreach library [concat [glob $lib_dir/asap7sc7p5t_*_SS_nldm_2*] [list $lib_dir/fakeram_256x64.lib]] {
  set channel [open $library rb]
  if {[string match *.gz $library]} {
    zlib push gunzip $channel
  }
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set area $cell $value
      set cell ""
    }
  }
  close $channel
}

# Count instances by master, taps and spare cells apart
set count [dict create]
set taps 0
set spares 0
set spare_area 0.0
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} {
    if {$master in {module input output inout wire reg assign}} continue
    if {[string match TAPCELL* $master]} {
      incr taps
      continue
    }
    if {[string match spare_* [string trimleft $instance \\]]} {
      incr spares
      if {[dict exists $area $master]} {
        set spare_area [expr {$spare_area + [dict get $area $master]}]
      }
      continue
    }
    dict incr count $master
  }
}
close $channel

# Sum by kind, threshold and area
set total 0
set buffers 0
set flops 0
set gates 0
set macros 0
set unknown {}
set blocks [dict create]
set by_vt [dict create LVT 0 SLVT 0 RVT 0]
set cell_area 0.0
set scan_area 0.0
dict for {master number} $count {
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    incr macros $number
    if {[dict exists $area $master]} {
      set cell_area [expr {$cell_area + $number * [dict get $area $master]}]
      set scan_area [expr {$scan_area + $number * [dict get $area $master]}]
    } else {
      dict set blocks $master $number
    }
    continue
  }
  incr total $number
  dict incr by_vt [dict get {L LVT SL SLVT R RVT} $flavour] $number
  if {[regexp {^(BUF|INV|HB)} $master]} {
    incr buffers $number
  }
  if {[regexp {^ICG} $master]} {
    incr gates $number
  }
  if {![dict exists $area $master]} {
    lappend unknown $master
    continue
  }
  set master_area [dict get $area $master]
  set cell_area [expr {$cell_area + $number * $master_area}]

  # Swap each DFFHQNxN for the scan flip-flop of the same drive
  if {[regexp {^DFFHQNx([0-9])_(.*)$} $master -> drive tail]} {
    incr flops $number
    set master_area [dict get $area SDFHx${drive}_$tail]
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr flops $number
  }
  set scan_area [expr {$scan_area + $number * $master_area}]
}

# Write the report
set slvt_share [expr {$total ? double([dict get $by_vt SLVT]) / $total : 0.0}]
set report [open $report_file w]
foreach channel [list stdout $report] {
  puts $channel [format "%-34s %12s" "netlist" [file tail $netlist_file]]
  puts $channel [format "%-34s %12d" "standard cells" $total]
  puts $channel [format "%-34s %12d" "standard cells less buffers" [expr {$total - $buffers}]]
  puts $channel [format "%-34s %12d" "flip-flops" $flops]
  puts $channel [format "%-34s %12d" "clock gates" $gates]
  puts $channel [format "%-34s %12d" "macros and blocks" $macros]
  dict for {vt number} $by_vt {
    puts $channel [format "%-34s %12d %6.1f%%" "$vt cells" $number [expr {$total ? 100.0 * $number / $total : 0}]]
  }
  puts $channel [format "%-34s %12.1f" "cell area, um2" $cell_area]
  puts $channel [format "%-34s %12.1f" "cell area after scan swap, um2" $scan_area]
  puts $channel [format "%-34s %12d" "taps, not counted above" $taps]
  puts $channel [format "%-34s %12d %6.1f um2" "spare cells, not counted above" $spares $spare_area]
  dict for {master number} $blocks {
    puts $channel [format "%-34s %12d" "$master, area not counted" $number]
  }
}
close $report

if {[llength $unknown]} {
  puts stderr "cell_report: no area for the cells [lsort -unique $unknown]"
  exit 1
}
if {$slvt_share > $slvt_limit} {
  puts stderr [format "cell_report: SLVT share %.1f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  exit 1
}
