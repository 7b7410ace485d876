# Top clock tree

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/backend_settings.tcl
source $::env(FLOW_DIR)/top/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Load the placed top at both corners
read_db $build_dir/3_place.odb
source $::env(FLOW_DIR)/top/corners.tcl
read_sdc $::env(TOP_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells $slvt_cells -filter "is_buffer==1 || is_inverter==1"]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off clk. The tree builder would put them on one
# tree with the tiles, balanced to the tiles' pins, which clocks the SRAMs
# long before the registers that they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the trees of clk and pclk. The tiles' views give their own insertion,
# so the top's registers are balanced against the tiles' registers, not
# against their clock pins.
puts "cts: building the trees"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones
report_cts

# Give each SRAM a clock buffer of its own beside its pin, driven from the
# net above the nearest leaf of the ungated register tree of its clock. The
# SRAM then sees about the arrival of those registers. Hanging the pins on
# the leaves themselves loaded some leaves with several SRAMs far away.
proc register_leaf_drivers {root} {
  set drivers {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[string match clkbuf* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne "" && [string match clkbuf* [$driver getName]]} {
      lappend drivers $driver
    }
  }
  return $drivers
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {iterm root} $sram_clocks {
  set sram [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach driver [register_leaf_drivers $root] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of [$root getName] for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  regexp {g_sram\\?\[([0-9]+)\\?\]} [$sram getName] -> index
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$sram_buffer_master getWidth] - 2 * $dbu}] \
    [expr {$pin_y / $row_height * $row_height}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s, beside %s, %.1f um away" [$sram getName] [$parent getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Time the ports against the built trees
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
estimate_parasitics -placement
puts "cts: timing after the trees, before repair"
report_top_clock cts
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold. test_mode is held by case analysis in the
# flow, but its nets to the reset bypasses still need buffers. Setup repair
# changes only the cells of failing paths, because left to size every cell
# together it rebuffered 14,000 nets that met, and broke hold at 600 ends.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -few_cells

# The SRAM inputs need about 50 ps of hold at every corner, and every scan hop some
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Report the trees and the timing of both corners
estimate_parasitics -placement
report_top_clock cts
foreach corner {SS FF} {
  puts "cts: corner $corner"
  report_clock_latency -corner $corner -include_internal_latency
  report_clock_skew -corner $corner -include_internal_latency
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cells cts

write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
