# Enable path report

# Run under tclsh, the script takes its options and times each corner in a
# timer session of its own, which runs this same file with its settings.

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

# Read the placement origin of the named components from a DEF
# The layouts are large, so grep picks the lines out.
proc component_origins {def_file names} {
  set pattern_file [file rootname $::settings_file].[file tail $def_file].names
  set channel [open $pattern_file w]
  foreach name $names {
    puts $channel "- [string map {\[ \\\[ \] \\\]} $name] "
  }
  close $channel
  set lines ""
  catch {exec grep -F -f $pattern_file $def_file} lines
  set origins [dict create]
  foreach line [split $lines \n] {
    if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
      dict set origins [string map {\\ ""} $name] [list $x $y $orient]
    }
  }
  foreach name $names {
    if {![dict exists $origins $name]} {
      error "no placed component $name in $def_file"
    }
  }
  return $origins
}

# Read the database units and die size of a DEF
proc def_outline {def_file} {
  set lines [exec grep -m 2 -E {^(UNITS|DIEAREA) } $def_file]
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $lines -> units]
      || ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $lines -> width height]} {
    error "no units or die area in $def_file"
  }
  return [list $units $width $height]
}

# Time the enable path at one corner inside the timer
proc time_enable_path {} {
  set channel [open $::settings_file]
  set settings [read $channel]
  close $channel
  set corner [dict get $settings corner]
  set delay [dict get $settings delay]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]

  # Link the top over the tile and read both levels' parasitics
  read_corner_libraries $corner
  read_verilog [dict get $settings tile-netlist]
  read_verilog [dict get $settings top-netlist]
  link_design saf_top
  set tiles [get_cells -filter "ref_name == saf_tile" *]
  if {[llength $tiles] != 16} {
    error "[llength $tiles] tile instances in place of 16"
  }
  read_spef [dict get $settings top-spef]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [dict get $settings tile-spef]
  }
  set ::clock_tree_built 1
  read_sdc [dict get $settings sdc]
  set_propagated_clock [all_clocks]
  puts "enable_path: $corner, [llength $tiles] tiles linked, constraints [dict get $settings sdc]"

  set results [open [dict get $settings result] w]
  puts $results "corner $corner $delay"
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  set unannotated 0
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
  puts $results "unannotated $unannotated"

  # Find the copies of valid_q
  set starts {}
  foreach pattern [dict get $settings starts] {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "start pattern $pattern matches no register"
    }
    lappend starts {*}$matched
  }
  puts $results "starts [llength $starts]"

  # Find every clock gate's enable pin, in the tiles and the top
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ [dict get $settings gates]"]
  if {![llength $gates]} {
    error "gate cell pattern [dict get $settings gates] matches no instance"
  }
  set enables [get_pins -quiet -of_objects $gates -filter "lib_pin_name == [dict get $settings enable-pin]"]
  if {[llength $enables] != [llength $gates]} {
    error "[llength $enables] pins [dict get $settings enable-pin] on [llength $gates] gates"
  }
  puts $results "gates [llength $gates]"
  puts "enable_path: $corner, [llength $starts] start registers, [llength $enables] gate enables"

  # Time one path to each enable reached from a copy
  set paths [find_timing_paths -from $starts -to $enables -path_delay $delay \
    -group_path_count [llength $enables] -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "no $check path from the valid_q copies to a gate enable"
  }

  # Place every start and end in the top's coordinates
  set top_def [dict get $settings top-def]
  set tile_def [dict get $settings tile-def]
  lassign [def_outline $top_def] top_units
  lassign [def_outline $tile_def] tile_units tile_width tile_height
  if {$top_units != $tile_units} {
    error "DEF units differ, $top_units and $tile_units"
  }
  set top_names {}
  set tile_names {}
  foreach start $starts {
    lappend top_names [get_full_name $start]
  }
  foreach tile $tiles {
    lappend top_names [get_full_name $tile]
  }
  foreach gate $gates {
    set name [get_full_name $gate]
    if {[regexp {^([^/]+)/(.+)$} $name -> tile local]} {
      lappend tile_names $local
    } else {
      lappend top_names $name
    }
  }
  set top_origins [component_origins $top_def [lsort -unique $top_names]]
  set tile_origins [component_origins $tile_def [lsort -unique $tile_names]]

  # List the endpoints
  set rows {}
  set reached [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_cell [file dirname $start]
    set end_cell [file dirname $end]
    lassign [dict get $top_origins $start_cell] start_x start_y
    if {[regexp {^([^/]+)/(.+)$} $end_cell -> tile local]} {
      lassign [dict get $top_origins $tile] tile_x tile_y orient
      lassign [dict get $tile_origins $local] x y
      switch $orient {
        N { set end_x [expr {$tile_x + $x}]; set end_y [expr {$tile_y + $y}] }
        FS { set end_x [expr {$tile_x + $x}]; set end_y [expr {$tile_y + $tile_height - $y}] }
        S { set end_x [expr {$tile_x + $tile_width - $x}]; set end_y [expr {$tile_y + $tile_height - $y}] }
        FN { set end_x [expr {$tile_x + $tile_width - $x}]; set end_y [expr {$tile_y + $y}] }
        default { error "tile $tile has orientation $orient" }
      }
      set group $tile
    } else {
      lassign [dict get $top_origins $end_cell] end_x end_y
      set group top
    }
    set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($top_units)}]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack $slack at $end"
    }
    lappend rows [list $slack $distance $group $start $end \
      [get_cells -of_objects [get_property $path startpoint]] [get_property $path endpoint]]
    dict set reached $end 1
  }
  set rows [lsort -real -index 0 $rows]
  puts $results "reached [llength $rows]"

  # Write the endpoint table
  set table [open [dict get $settings endpoints] w]
  puts $table [format "# %s slack and distance from the start register, um, of every gate enable reached" $check]
  foreach row $rows {
    puts $table [format "%9.1f %7.1f %s -> %s" {*}[lrange [lreplace $row 2 2] 0 3]]
  }
  close $table

  # Report the worst path, the farthest gate and each group's worst
  set worst [lindex $rows 0]
  puts $results "worst [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] [lindex $worst 4]"
  set farthest [lindex [lsort -real -decreasing -index 1 $rows] 0]
  puts $results "farthest [lindex $farthest 0] [lindex $farthest 1] [lindex $farthest 3] [lindex $farthest 4]"
  set groups [dict create]
  foreach row $rows {
    lassign $row slack distance group
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 1 $distance]
    } else {
      lassign [dict get $groups $group] group_worst count longest
      dict set groups $group [list [expr {min($group_worst, $slack)}] [incr count] [expr {max($longest, $distance)}]]
    }
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    puts $results "group $group [dict get $groups $group]"
  }

  # Count the gates that no copy reaches, by name with the indices taken out
  set unreached [dict create]
  foreach enable $enables {
    set name [get_full_name $enable]
    if {![dict exists $reached $name]} {
      dict incr unreached [regsub -all {\[[0-9]+\]} $name {[*]}]
    }
  }
  set missed 0
  dict for {pattern count} $unreached {
    puts $results "unreached_pattern $count $pattern"
    incr missed $count
  }
  puts $results "unreached $missed"

  # Find the worst path from the copies to any endpoint, gates or not
  set any [lindex [find_timing_paths -from $starts -path_delay $delay -group_path_count 1] 0]
  if {$any ne ""} {
    puts $results "any_endpoint [get_property $any slack] [get_full_name [get_property $any startpoint]] [get_full_name [get_property $any endpoint]]"
  }

  # Write the path reports
  set report [dict get $settings report]
  set fields {-format full_clock_expanded -fields {cap slew fanout} -digits 1}
  set channel [open $report w]
  puts $channel "Worst $check path from a valid_q copy to a gate enable, $corner"
  close $channel
  report_checks -from [lindex $worst 5] -to [lindex $worst 6] -path_delay $delay {*}$fields >> $report
  set channel [open $report a]
  puts $channel "Path to the farthest gate enable, $corner"
  close $channel
  report_checks -from [lindex $farthest 5] -to [lindex $farthest 6] -path_delay $delay {*}$fields >> $report
  if {$any ne ""} {
    set channel [open $report a]
    puts $channel "Worst $check path from a valid_q copy to any endpoint, $corner"
    close $channel
    report_checks -from $starts -path_delay $delay {*}$fields >> $report
  }
  puts $results "end"
  close $results
  puts [format "enable_path: %s worst %s slack %.1f ps, %s -> %s" $corner $check {*}[lrange $worst 0 0] {*}[lrange $worst 3 4]]
}

# Timer session
if {[info commands link_design] ne ""} {
  set settings_file $::env(ENABLE_PATH_SETTINGS)
  if {[catch time_enable_path message]} {
    puts "enable_path: FAIL, $message"
    exit 1
  }
  exit 0
}

source [file join [file dirname [info script]] common.tcl]
set check enable_path
set options [parse_options $check $argv {
  top-netlist build/top/6_final.v
  tile-netlist build/tile/7_final.v
  top-spef build/top/6_final.spef
  tile-spef build/tile/7_final.spef
  top-def build/top/6_final.def
  tile-def build/tile/7_final.def
  sdc constraints/saf_top_func.sdc
  starts "u_link.valid_q* u_link.tile_advance*"
  gates ICG*
  enable-pin ENA
  runs "SS:max FF:min"
  out build/flat_reports/enable_path
  sta "sta -no_splash -threads 4 -exit"
}]
set out [dict get $options out]
set inputs {}
foreach key {top-netlist tile-netlist top-spef tile-spef top-def tile-def sdc} {
  lappend inputs [dict get $options $key]
}
require_files $check $inputs

# Note each input's time, because the layouts can be rebuilt while the report runs
set stamps [lmap file $inputs {file mtime $file}]
file mkdir $out
puts "$check: [dict get $options top-netlist] over [dict get $options tile-netlist], into $out"

# Time setup at SS and hold at FF, each in a session of its own
set failures {}
set summaries {}
foreach run [dict get $options runs] {
  lassign [split $run :] corner delay
  set settings $options
  foreach key {top-netlist tile-netlist top-spef tile-spef top-def tile-def sdc} {
    dict set settings $key [file normalize [dict get $options $key]]
  }
  dict set settings corner $corner
  dict set settings delay $delay
  dict set settings result [file normalize $out/$corner.result]
  dict set settings report [file normalize $out/$corner.rpt]
  dict set settings endpoints [file normalize $out/${corner}_endpoints.txt]
  set settings_file $out/$corner.settings
  set channel [open $settings_file w]
  puts $channel $settings
  close $channel
  set ::env(ENABLE_PATH_SETTINGS) [file normalize $settings_file]
  file delete $out/$corner.result
  puts "$check: timing $corner ($delay)"
  set begin [clock seconds]
  set code [run_logged [list {*}[dict get $options sta] [file normalize [info script]]] $out/$corner.log]
  puts "$check: $corner took [expr {[clock seconds] - $begin}] s"

  # Read the session's figures
  if {$code != 0 || ![file isfile $out/$corner.result]} {
    lappend failures "$corner did not finish (code $code), see $out/$corner.log"
    continue
  }
  set result [dict create]
  set channel [open $out/$corner.result]
  while {[gets $channel line] >= 0} {
    set key [lindex $line 0]
    if {$key in {group unreached_pattern}} {
      dict lappend result $key [lrange $line 1 end]
    } else {
      dict set result $key [lrange $line 1 end]
    }
  }
  close $channel
  set missing {}
  foreach key {unannotated starts gates reached unreached worst farthest group end} {
    if {![dict exists $result $key]} {
      lappend missing $key
    }
  }
  if {[llength $missing]} {
    lappend failures "$corner gave no [join $missing {, }], see $out/$corner.log"
    continue
  }
  lassign [dict get $result worst] slack distance start end
  if {![string is double -strict $slack] || ![string is double -strict $distance]} {
    lappend failures "$corner: unparsed worst path [dict get $result worst]"
    continue
  }
  set label [expr {$delay eq "max" ? "setup" : "hold"}]
  set lines {}
  lappend lines [format "%s %s: %d start registers, %d gate enables, %d reached, %d not reached" $corner $label \
    [dict get $result starts] [dict get $result gates] [dict get $result reached] [dict get $result unreached]]
  lappend lines [format "%s %s worst slack %.1f ps over %.1f um, %s -> %s" $corner $label $slack $distance $start $end]
  lassign [dict get $result farthest] slack distance start end
  lappend lines [format "%s %s farthest gate %.1f um, slack %.1f ps, %s -> %s" $corner $label $distance $slack $start $end]
  if {[dict exists $result any_endpoint]} {
    lassign [dict get $result any_endpoint] slack start end
    lappend lines [format "%s %s worst to any endpoint %.1f ps, %s -> %s" $corner $label $slack $start $end]
  }
  lappend lines [format "%s %-12s %9s %6s %13s" $corner group "slack, ps" gates "farthest, um"]
  foreach group [dict get $result group] {
    lassign $group name worst count longest
    lappend lines [format "%s %-12s %9.1f %6d %13.1f" $corner [string map {.u_tile ""} $name] $worst $count $longest]
  }
  foreach pattern [dict get $result unreached_pattern] {
    lappend lines [format "%s not reached: %d x %s" $corner {*}$pattern]
  }
  lappend lines "$corner drivers without parasitics: [dict get $result unannotated]"
  lappend summaries {*}$lines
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
  puts $channel "Enable path, valid_q copies to clock gate enables, flat over both routed levels, [file tail [dict get $options sdc]]"
  foreach file $inputs stamp $stamps {
    puts $channel "Read $file, written [clock format $stamp -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
  }
  puts $channel "Top [dict get $options top-netlist], [dict get $options top-spef]"
  puts $channel "Tile [dict get $options tile-netlist], [dict get $options tile-spef], at each of the 16 instances"
  puts $channel "Starts [dict get $options starts], gates [dict get $options gates]/[dict get $options enable-pin]"
  puts $channel "Distances between placement origins in the top, Manhattan"
  foreach line $summaries {
    puts $channel $line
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
