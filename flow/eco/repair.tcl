# ECO timing repair on global routes

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
source $::env(FLOW_DIR)/eco/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(THREADS)
file mkdir $report_dir

# Load the patched top at both corners
read_db $build_dir/2_patch.odb
source $::env(FLOW_DIR)/top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $slvt_cells -filter "is_buffer==1 || is_inverter==1"]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The cells that the patch added, and the paths through them
set added {}
set channel [open $report_dir/2_patch.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set added $name 1
  }
}
close $channel
set patch_pins {}
set patch_ends {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend patch_pins [sta::db_to_sta_pin $iterm]
        if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend patch_ends [sta::db_to_sta_pin $iterm]
        }
      }
    }
  }
}
# A change without new flops has no paths into them, and one that only
# moves pins has no new cells at all
proc patch_path_options {} {
  global patch_pins patch_ends
  set options {}
  if {[llength $patch_pins]} {
    lappend options [list -through $patch_pins]
  }
  if {[llength $patch_ends]} {
    lappend options [list -to $patch_ends]
  }
  return $options
}
proc report_patch_paths {label} {
  puts "eco: $label, worst paths through the patch and into its flops"
  foreach corner {SS FF} {
    foreach kind {max min} {
      foreach option [patch_path_options] {
        report_checks {*}$option -path_delay $kind -corner $corner -format end -group_path_count 5
      }
    }
  }
  foreach kind {max min} {
    foreach option [patch_path_options] {
      report_checks {*}$option -path_delay $kind -format full_clock_expanded
    }
  }
}

# Time the patch on global routes, the released wires included
estimate_parasitics -global_routing
report_patch_paths "before repair"
report_worst_slack -max
report_worst_slack -min

# Repair only where the patch misses, with every released cell untouched:
# buffers may go on released nets, but no released cell is sized or moved
proc patch_slack {kind corner} {
  set slack ""
  foreach option [patch_path_options] {
    set paths [find_timing_paths {*}$option -path_delay $kind -corner $corner]
    if {![llength $paths]} {
      error "eco: no $kind path through the patch or into its flops at $corner"
    }
    set path_slack [get_property [lindex $paths 0] slack]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  return $slack
}
if {[llength [patch_path_options]]} {
  set setup [expr {min([patch_slack max SS], [patch_slack max FF])}]
  set hold [expr {min([patch_slack min SS], [patch_slack min FF])}]
  puts [format "eco: patch setup slack %.1f ps, hold slack %.1f ps" $setup $hold]
} else {
  puts "eco: the patch adds no cells, so no path runs through it"
  set setup $setup_margin
  set hold $hold_margin
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < $setup_margin || $hold < $hold_margin} {
  set released_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
      lappend released_cells [sta::db_to_sta_inst $inst]
    }
  }
  set_dont_touch $released_cells
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_cells]
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $report_dir/3_congestion.rpt
  estimate_parasitics -global_routing
  report_patch_paths "after repair"
} else {
  puts "eco: the patch meets setup and hold on global routes, so nothing is repaired"
}
report_cells repair
write_db $build_dir/3_repair.odb
puts "eco: wrote $build_dir/3_repair.odb"
