# Crosstalk report on a finished level
#
# Reads a finished level's database and its mission-mode constraints at both
# corners, extracts its wires with the couplings listed by pairs of nets, and
# times it three ways: plain (as sign-off reads extracted wires), with the
# router's aim at sign-off leaving switching neighbours out (coupling factor
# 1, as the top was laid out), and with the aim counting them (factor 2, as
# the tile was laid out). The coupled reading is split in two: its terms from
# the wires and their neighbours alone, and its fitted terms alone. It then
# lists the ends that miss by group, the worst ends of the coupled reading
# beside their quiet slack, the couplings of the nets named in XT_NETS (net
# names, or pins whose nets are meant), and, in a trial that is taken back,
# what the repairs would add to cure the nets that neighbours throw. The aim,
# its parts, the extraction with couplings, the couplings' report and the
# trial are procedures of the hook in CROSSTALK_HOOK, because only the router
# has them.
#
# The report ends with a line "crosstalk_report: done" only when every part
# ran; a missing input, a missing figure or an error ends it with FAIL.

proc xt_setting {name} {
  if {![info exists ::env($name)]} {
    puts "crosstalk_report: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [xt_setting XT_LEVEL]
set db_file [xt_setting XT_DB]
set sdc_file [xt_setting XT_SDC]
set hook [xt_setting CROSSTALK_HOOK]
set out_dir [xt_setting XT_OUT]
set net_patterns [xt_setting XT_NETS]
foreach file [list $db_file $sdc_file $hook] {
  if {![file isfile $file]} {
    puts "crosstalk_report: FAIL, missing input $file"
    exit 1
  }
}
file mkdir $out_dir
set_thread_count [xt_setting THREADS]
source $hook

read_db $db_file
source $::env(FLOW_DIR)/$level/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
crosstalk_extract $platform_dir/rcx_patterns.rules
puts "crosstalk_report: $level, [file tail $db_file], extracted with couplings by pairs"

# Count the ends that miss, and the worst slack and total negative slack
proc xt_figures {reading} {
  set line [format "%-8s" $reading]
  foreach corner {SS FF} {
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set worst [get_property [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0] slack]
      if {![string is double -strict $worst]} {
        puts "crosstalk_report: FAIL, no $kind path at $corner in the $reading reading"
        exit 1
      }
      append line [format "  %s %s %8.1f %9.1f %6d" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
        $worst $tns [llength $paths]]
    }
  }
  puts "crosstalk_report: $line"
}

# The worst ends of one reading over every path group, by end pin
proc xt_ends {kind count} {
  set ends {}
  foreach corner {SS FF} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count $count \
      -endpoint_path_count 1]
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
      lappend ends [list $corner [get_property $path endpoint] [get_property $path slack]]
    }
  }
  return $ends
}

# Slack at one end pin in the reading that is set
proc xt_slack_of {kind corner pin} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pin -endpoint_path_count 1] 0]
  if {$path eq ""} {
    puts "crosstalk_report: FAIL, no $kind path to [get_full_name $pin] at $corner"
    exit 1
  }
  return [format "%.1f" [get_property $path slack]]
}

# Group the ends that miss by what they are: a tile's input by its pin's
# name, a register by its module and name, a port by its name, each without
# bit numbers
proc xt_group_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^g_tile\[\d+\]\.u_tile/([A-Za-z_]+)} $name -> port]} {
    return "tile input $port"
  }
  regsub -all {\[\d+\]} $name {} name
  regsub {\$_.*$} $name {} name
  regsub {/[A-Za-z_]+$} $name {} name
  return $name
}

proc xt_miss_groups {reading kind corner} {
  set counts [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set group [xt_group_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    dict incr counts $group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  puts "crosstalk_report: $reading reading, $check misses at $corner by group: [dict size $counts] groups"
  foreach group [lsort -command [list xt_compare_worst $worst] [dict keys $counts]] {
    puts [format "crosstalk_report:   %-50s %5d ends, worst %8.1f ps" $group [dict get $counts $group] \
      [dict get $worst $group]]
  }
}

proc xt_compare_worst {worst a b} {
  return [expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}]
}

puts "crosstalk_report: reading   SS setup  worst   TNS   ends  SS hold  worst   TNS   ends  FF setup ...   FF hold ..."
crosstalk_aim_off
xt_figures plain
crosstalk_aim 1
xt_figures quiet
crosstalk_aim 2
xt_figures coupled
crosstalk_parts 1 0
xt_figures wires
crosstalk_parts 0 1
xt_figures fitted
crosstalk_parts_reset

# What misses in the coupled reading, and in its terms from the wires alone
foreach reading {coupled wires} {
  crosstalk_aim 2
  if {$reading eq "wires"} {
    crosstalk_parts 1 0
  }
  xt_miss_groups $reading max SS
  xt_miss_groups $reading min SS
  xt_miss_groups $reading min FF
  crosstalk_parts_reset
}

# The coupled reading's worst ends beside their quiet slack
foreach kind {max min} {
  crosstalk_aim 2
  set ends [xt_ends $kind 15]
  crosstalk_aim 1
  puts "crosstalk_report: worst [expr {$kind eq "max" ? "setup" : "hold"}] ends with coupling, slack coupled / quiet (ps)"
  foreach end $ends {
    lassign $end corner pin slack
    puts [format "crosstalk_report:   %s %-60s %8.1f %8s" $corner [get_full_name $pin] $slack [xt_slack_of $kind $corner $pin]]
  }
}

crosstalk_aim 2
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap} > $out_dir/coupled_setup_ss.rpt
report_checks -path_delay min -corner FF -format full_clock_expanded -fields {slew cap} > $out_dir/coupled_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/coupled_limits.rpt
puts "crosstalk_report: wrote the coupled reading's worst paths and limit misses to $out_dir"

# Couplings of the named nets, the largest of each pattern
foreach pattern $net_patterns {
  set nets [get_nets -quiet $pattern]
  if {![llength $nets]} {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
  }
  if {![llength $nets]} {
    puts "crosstalk_report: FAIL, no net matches $pattern"
    exit 1
  }
  set report_file $out_dir/couplings_[string map {* all / _ [ _ ] _} $pattern].rpt
  crosstalk_couplings [lrange $nets 0 3] $report_file
  puts "crosstalk_report: [llength $nets] nets match $pattern, the first four's couplings in $report_file"
}
crosstalk_couplings {} $out_dir/couplings_design.rpt

# What the repairs would add to cure the nets that neighbours throw, taken back
proc xt_cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}
# The fill is taken out first, within the trial, so that the repair sees the
# rows' free sites as the routing stages do.
set before [xt_cell_count]
crosstalk_trial_begin
remove_fillers
set unfilled [xt_cell_count]
puts "crosstalk_report: trial: [expr {$before - $unfilled}] fill cells taken out"
crosstalk_aim 2
crosstalk_cures 1
repair_design
set after [xt_cell_count]
puts "crosstalk_report: cures with the coupled aim: repair_design adds [expr {$after - $unfilled}] cells (trial, taken back; its table is in the log)"
crosstalk_trial_undo
if {[xt_cell_count] != $before} {
  puts "crosstalk_report: FAIL, the trial was not taken back"
  exit 1
}
puts "crosstalk_report: done"
