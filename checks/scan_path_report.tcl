# Scan path report

# Run under tclsh, the script takes its options and times each corner, flat
# and over the tile's views, in a timer session of its own, which runs this
# same file with its settings.

# Read the cell libraries of one corner
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        error "no $group $vt library at corner $corner"
      }
      read_liberty [lindex $matches 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}

# Find the worst path to each pin of a list, and write the group's line
# Paths into a pin that ends them are found with -to, others with -through.
proc time_pins {results table name pins how delay} {
  set reached 0
  set worst ""
  set ports 0
  foreach pin $pins {
    set path [lindex [find_timing_paths $how $pin -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts $table [format "%-10s %9s %s" $name none [get_full_name $pin]]
      continue
    }
    incr reached
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      incr ports
    }
    puts $table [format "%-10s %9.1f %s: %s -> %s" $name $slack [get_full_name $pin] $start $end]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end $pin]
    }
  }
  puts $results "boundary $name [llength $pins] $reached $ports [lrange $worst 0 2]"
  return $worst
}

# List the tiles' pins whose port names match a pattern
proc tile_pins {tiles pattern} {
  set pins {}
  foreach pin [get_pins -of_objects $tiles] {
    if {[string match */$pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Time the scan paths of one corner and one way of seeing the tile
proc time_scan_paths {} {
  set channel [open $::env(SCAN_PATH_SETTINGS)]
  set settings [read $channel]
  close $channel
  set corner [dict get $settings corner]
  set delay [dict get $settings delay]
  set view [dict get $settings view]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]

  # Link the top over the tile's netlist, or over its timing view
  read_corner_libraries $corner
  if {$view eq "flat"} {
    read_verilog [dict get $settings tile-netlist]
  } else {
    read_liberty [dict get $settings tile-view]
  }
  read_verilog [dict get $settings top-netlist]
  link_design saf_top
  set tiles [get_cells -filter "ref_name == saf_tile" *]
  if {[llength $tiles] != 16} {
    error "[llength $tiles] tile instances in place of 16"
  }
  read_spef [dict get $settings top-spef]
  if {$view eq "flat"} {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] [dict get $settings tile-spef]
    }
  }
  set ::clock_tree_built 1
  read_sdc [dict get $settings sdc]
  set_propagated_clock [all_clocks]
  puts "scan_paths: $corner $view, [llength $tiles] tiles linked, constraints [dict get $settings sdc]"

  set results [open [dict get $settings result] w]
  set table [open [dict get $settings pins] w]
  set report [dict get $settings report]
  set fields {-format full_clock_expanded -digits 1}
  file delete $report
  puts $results "run $corner $view $delay"
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  set unannotated 0
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
  puts $results "unannotated $unannotated"

  # Find the scan enable and every scan enable pin
  set scan_en [get_ports -quiet [dict get $settings scan-en]]
  if {![llength $scan_en]} {
    error "no port [dict get $settings scan-en]"
  }
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ [dict get $settings scan-flops]"]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ [dict get $settings gates]"]
  foreach {label list} [list scan-flops $cells gates $gates] {
    if {![llength $list]} {
      error "pattern [dict get $settings $label] matches no instance"
    }
  }
  set enables [get_pins -quiet -of_objects [concat $cells $gates] -filter "lib_pin_name == SE"]
  if {[llength $enables] != [llength $cells] + [llength $gates]} {
    error "[llength $enables] SE pins on [llength $cells] scan flops and [llength $gates] gates"
  }
  set groups [dict create top {} tiles {}]
  foreach pin $enables {
    set cell [file dirname [get_full_name $pin]]
    dict lappend groups [expr {[string first / $cell] < 0 ? "top" : "tiles"}] $pin
  }

  # Time scan_en to every SE pin, one path to each
  foreach group {top tiles} {
    set pins [dict get $groups $group]
    puts "scan_paths: $corner $view, scan_en to [llength $pins] SE pins in the $group"
    if {![llength $pins]} {
      puts $results "scan_en $group 0 0"
      continue
    }
    set paths [find_timing_paths -from $scan_en -to $pins -path_delay $delay \
      -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set flops 0
    foreach path $paths {
      if {[string match [dict get $settings gates] [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
        continue
      }
      incr flops
    }
    if {[llength $paths]} {
      set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
      set path [lindex $worst 1]
      puts $results "scan_en $group [llength $pins] [llength $paths] $flops [lindex $worst 0] [get_full_name [get_property $path endpoint]]"
      set channel [open $report a]
      puts $channel "Worst $check path from scan_en to an SE pin in the $group, $corner $view"
      close $channel
      report_checks -from $scan_en -to [get_property $path endpoint] -path_delay $delay {*}$fields >> $report
    } else {
      puts $results "scan_en $group [llength $pins] 0 0"
    }
  }

  # Time scan_en to the tiles' own scan_en pins, which are endpoints only in a view
  if {$view ne "flat"} {
    time_pins $results $table tile_scan_en [tile_pins $tiles [dict get $settings scan-en]] -to $delay
  }

  # Time the paths into each tile's scan inputs and out of its scan outputs
  set inputs [tile_pins $tiles [dict get $settings scan-in]]
  set outputs [tile_pins $tiles [dict get $settings scan-out]]
  foreach {label list} [list scan-in $inputs scan-out $outputs] {
    if {![llength $list]} {
      error "tile pin pattern [dict get $settings $label] matches nothing"
    }
  }
  set into [expr {$view eq "flat" ? "-through" : "-to"}]
  foreach {name pins how} [list tile_scan_in $inputs $into tile_scan_out $outputs -through] {
    puts "scan_paths: $corner $view, paths through [llength $pins] tile pins of $name"
    set worst [time_pins $results $table $name $pins $how $delay]
    if {$worst ne ""} {
      set channel [open $report a]
      puts $channel "Worst $check path through the tiles' $name pins, $corner $view"
      close $channel
      report_checks $how [lindex $worst 3] -path_delay $delay {*}$fields >> $report
    }
  }
  close $table
  puts $results "end"
  close $results
}

# Timer session
if {[info commands link_design] ne ""} {
  if {[catch time_scan_paths message]} {
    puts "scan_paths: FAIL, $message"
    exit 1
  }
  exit 0
}

source [file join [file dirname [info script]] common.tcl]
set check scan_paths
set options [parse_options $check $argv {
  top-netlist build/top/6_final.v
  tile-netlist build/tile/7_final.v
  top-spef build/top/6_final.spef
  tile-spef build/tile/7_final.spef
  tile-views build/tile/views
  sdc constraints/saf_top_shift.sdc
  scan-en scan_en
  scan-flops SDFH*
  gates ICG*
  scan-in scan_in*
  scan-out scan_out*
  runs "SS:max:view FF:min:view SS:max:flat FF:min:flat"
  out build/flat_reports/scan_paths
  sta "sta -no_splash -threads 4 -exit"
}]
set out [dict get $options out]
set views [dict get $options tile-views]
set inputs {}
foreach key {top-netlist tile-netlist top-spef tile-spef sdc} {
  lappend inputs [dict get $options $key]
}
lappend inputs $views/saf_tile_ss.lib $views/saf_tile_ff.lib
require_files $check $inputs

# Note each input's time, because the layouts can be rebuilt while the report runs
set stamps [lmap file $inputs {file mtime $file}]
file mkdir $out
puts "$check: [dict get $options top-netlist] over [dict get $options tile-netlist] and over $views, into $out"

# Note whether the views carry the scan ports' checks
set view_notes {}
foreach corner {ss ff} {
  set lib $views/saf_tile_$corner.lib
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set notes {}
  foreach pin {scan_in[0] scan_en} {
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
      lappend notes "$pin missing"
      continue
    }
    set next [string first "pin(\"" $text [expr {$at + 1}]]
    set block [string range $text $at [expr {$next < 0 ? "end" : $next}]]
    set kinds [lsort -unique [regexp -all -inline {setup_rising|hold_rising} $block]]
    lappend notes "$pin [expr {[llength $kinds] ? [join $kinds /] : "no check"}]"
  }
  lappend view_notes "saf_tile_$corner.lib, written [clock format [file mtime $lib] -format {%Y-%m-%d %H:%M} -gmt 1] UTC: [join $notes {, }]"
}

# Time each run in a session of its own
set failures {}
set results [dict create]
foreach run [dict get $options runs] {
  lassign [split $run :] corner delay view
  set name ${corner}_$view
  set settings $options
  foreach key {top-netlist tile-netlist top-spef tile-spef sdc} {
    dict set settings $key [file normalize [dict get $options $key]]
  }
  dict set settings corner $corner
  dict set settings delay $delay
  dict set settings view $view
  dict set settings tile-view [file normalize $views/saf_tile_[string tolower $corner].lib]
  dict set settings result [file normalize $out/$name.result]
  dict set settings report [file normalize $out/$name.rpt]
  dict set settings pins [file normalize $out/${name}_pins.txt]
  set channel [open $out/$name.settings w]
  puts $channel $settings
  close $channel
  set ::env(SCAN_PATH_SETTINGS) [file normalize $out/$name.settings]
  file delete $out/$name.result
  puts "$check: timing $corner $view ($delay)"
  set begin [clock seconds]
  set code [run_logged [list {*}[dict get $options sta] [file normalize [info script]]] $out/$name.log]
  puts "$check: $corner $view took [expr {[clock seconds] - $begin}] s"
  if {$code != 0 || ![file isfile $out/$name.result]} {
    lappend failures "$corner $view did not finish (code $code), see $out/$name.log"
    continue
  }

  # Read the session's figures
  set result [dict create]
  set channel [open $out/$name.result]
  while {[gets $channel line] >= 0} {
    set key [lindex $line 0]
    if {$key in {scan_en boundary}} {
      dict set result $key [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set result $key [lrange $line 1 end]
    }
  }
  close $channel
  set groups {}
  if {$view eq "flat"} {
    lappend groups scan_en:top scan_en:tiles
  }
  lappend groups boundary:tile_scan_in boundary:tile_scan_out
  foreach group $groups {
    lassign [split $group :] kind label
    if {![dict exists $result end] || ![dict exists $result $kind $label]} {
      lappend failures "$corner $view gave no figures for $label, see $out/$name.log"
      continue
    }
    set figures [dict get $result $kind $label]
    set slack [lindex $figures 3]
    if {[lindex $figures 1] == 0} {
      lappend failures "$corner $view: no $label path"
    } elseif {![string is double -strict $slack]} {
      lappend failures "$corner $view: unparsed $label figures $figures"
    }
  }
  dict set results $name $result
}

# Write one row for each group and run
set check_of {SS setup FF hold}
set rows {}
foreach name [dict keys $results] {
  lassign [split $name _] corner view
  set result [dict get $results $name]
  set label "$corner [dict get $check_of $corner]"
  if {[dict exists $result scan_en]} {
    dict for {group figures} [dict get $result scan_en] {
      lassign $figures pins reached flops slack end
      if {$pins == 0} {
        continue
      }
      if {$reached == 0} {
        lappend rows [format "%-8s %-5s %-18s %6d %6d %9s" $label $view "scan_en to SE, $group" $pins 0 none]
        continue
      }
      lappend rows [format "%-8s %-5s %-18s %6d %6d %9.1f   %d flops, %d gates; worst at %s" $label $view \
        "scan_en to SE, $group" $pins $reached $slack $flops [expr {$reached - $flops}] $end]
    }
  }
  dict for {group figures} [dict get $result boundary] {
    lassign $figures pins reached ports slack start end
    if {$reached == 0} {
      lappend rows [format "%-8s %-5s %-18s %6d %6d %9s" $label $view $group $pins 0 none]
      continue
    }
    lappend rows [format "%-8s %-5s %-18s %6d %6d %9.1f   %d at a top port; worst %s -> %s" $label $view \
      $group $pins $reached $slack $ports $start $end]
  }
}

# Compare the boundary figures of the top over the views with the flat ones
set comparison {}
foreach corner {SS FF} {
  if {![dict exists $results ${corner}_flat] || ![dict exists $results ${corner}_view]} {
    continue
  }
  foreach group {tile_scan_in tile_scan_out} {
    set flat [lindex [dict get $results ${corner}_flat boundary $group] 3]
    set seen [lindex [dict get $results ${corner}_view boundary $group] 3]
    if {[string is double -strict $flat] && [string is double -strict $seen]} {
      lappend comparison [format "%-8s %-14s %9.1f %9.1f %9.1f" "$corner [dict get $check_of $corner]" \
        $group $flat $seen [expr {$seen - $flat}]]
    } else {
      lappend comparison [format "%-8s %-14s %9s %9s" "$corner [dict get $check_of $corner]" $group $flat $seen]
    }
  }
}

# Need every input unchanged since the start
foreach file $inputs stamp $stamps {
  if {![file isfile $file] || [file mtime $file] != $stamp} {
    lappend failures "$file changed while the report ran"
  }
}

# Write the summary
set summary [open $out/summary.rpt w]
foreach channel [list stdout $summary] {
  puts $channel "Scan paths in shift mode, [file tail [dict get $options sdc]], times in ps"
  foreach file $inputs stamp $stamps {
    puts $channel "Read $file, written [clock format $stamp -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
  }
  puts $channel "Top [dict get $options top-netlist], [dict get $options top-spef]"
  puts $channel "Flat: tile [dict get $options tile-netlist], [dict get $options tile-spef], at each of the 16 instances"
  puts $channel "View: the tile's Liberty in $views, top parasitics only"
  foreach note $view_notes {
    puts $channel "  $note"
  }
  puts $channel [format "%-8s %-5s %-18s %6s %6s %9s" check run group pins timed slack]
  foreach row $rows {
    puts $channel $row
  }
  if {[llength $comparison]} {
    puts $channel "Tile boundary, worst slack flat and over the views"
    puts $channel [format "%-8s %-14s %9s %9s %9s" check group flat view "view-flat"]
    foreach row $comparison {
      puts $channel $row
    }
  }
  dict for {name result} $results {
    if {[dict exists $result unannotated]} {
      puts $channel "$name drivers without parasitics: [dict get $result unannotated]"
    }
  }
  foreach failure $failures {
    puts $channel "$check: $failure"
  }
}
close $summary
if {[llength $failures]} {
  fail $check "[llength $failures] faults, see $out/summary.rpt"
}
puts "$check: done, see $out/summary.rpt"
