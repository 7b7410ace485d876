# Top placement

source $::env(FLOW_DIR)/top/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/2_pdn.odb
source $::env(FLOW_DIR)/common/platform.tcl
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TILE_LIB)
read_sdc $::env(TOP_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep repairs to cells that route well and have a scan twin
set_dont_use $dont_use_cells

# Keep repair off SLVT buffers and inverters, so that SLVT cells come only from synthesis
set_dont_use [get_lib_cells $slvt_cells -filter "is_buffer==1 || is_inverter==1"]

# Route signals up to M7, the tiles own M1 to M6
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate placed wires as M6 and M7, where the long nets of the top run
# over and between the tiles, in place of the platform's M2 and M3 average
set_wire_rc -signal -layers $estimate_layers

# Place the top's own cells around the fixed tiles and SRAMs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Hold the link and trunk stages in the south margin, the sum stage in the north
set margins [list south_margin $south_margin_cells north_margin $north_margin_cells]
dict for {name patterns} $margins {
  set group [$block findGroup $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "place: $name holds $count cells"
  if {$count == 0} {
    error "place: no cell matches $patterns"
  }
}

global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed 1

# Choose the spare cell sites while the channel blockages and margin regions still stand
source $::env(FLOW_DIR)/common/spare_cells.tcl
set spare_sites [find_spare_sites $spare_clusters $spare_cells $spare_tie_cell $spare_cluster_rows $spare_clearance]

# Lift the soft blockages and the margin regions once global placement is
# done. The legalizer takes soft blockages as hard and keeps every cell
# outside a region out of it, so both would push repair buffers far from
# their nets, up to the height of the array.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Give every broadcast net one repeater per tile column, in the margin of its
# trunk under the column's pins. Each column's riser then runs straight up the
# column on M7, and the only horizontal broadcast wiring is in the margins,
# since the channels between tile rows have no room for it. The repeaters go
# in after global placement, which would otherwise pull them towards their
# trunk registers.
set repeater_master [[ord::get_db] findMaster $repeater_master]
set repeater_width [$repeater_master getWidth]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set array_bottom 1e12
set array_top 0
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile]} {
    continue
  }
  set box [$inst getBBox]
  set array_bottom [expr {min($array_bottom, [$box yMin])}]
  set array_top [expr {max($array_top, [$box yMax])}]
  set column [expr {$tile / 4}]
  foreach iterm [$inst getITerms] {
    if {[string match bcast_in* [[$iterm getMTerm] getName]]} {
      dict lappend loads [$iterm getNet] $column $iterm
    }
  }
}
set halo [expr {round($macro_row_halo * $dbu)}]
set level_tolerance [expr {10 * $dbu}]

# Make one repeater and its riser, and move the given tile pins onto it.
# The riser must not share the repeater's name, which netlist readers refuse.
proc add_repeater {block master name input iterms} {
  set repeater [odb::dbInst_create $block $master $name]
  set riser [odb::dbNet_create $block [string map {bcast_repeater bcast_riser} $name]]
  [$repeater findITerm A] connect $input
  [$repeater findITerm Y] connect $riser
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $riser
  }
  return $repeater
}

# Split each riser once more in the channel nearest its middle. The far half
# then has a driver of its own, which keeps its edges sharp although 640
# risers run side by side over the column.
set banks {}
set channel_banks {}
dict for {net column_loads} $loads {
  set columns {}
  foreach {column iterm} $column_loads {
    dict lappend columns $column $iterm
  }
  if {[dict size $columns] < 2} {
    continue
  }
  dict for {column iterms} $columns {
    regexp {\[([0-9]+)\]} [[[lindex $iterms 0] getMTerm] getName] -> bit
    set margin [expr {$bit < 320 ? "south_margin" : "north_margin"}]
    set pin_x [[[lindex $iterms 0] getBBox] xMin]
    set by_distance {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {$margin eq "south_margin" ? $y - $array_bottom : $array_top - $y}]
      lappend by_distance [list $distance $y $iterm]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set middle [expr {[lindex $by_distance end 0] / 2}]
    set split_distance [lindex $by_distance 0 0]
    foreach item $by_distance {
      if {abs([lindex $item 0] - $middle) < abs($split_distance - $middle)} {
        set split_distance [lindex $item 0]
      }
    }
    set near {}
    set far {}
    set level_ys {}
    foreach item $by_distance {
      lassign $item distance y iterm
      if {$distance > $split_distance + $level_tolerance} {
        lappend far $iterm
      } else {
        lappend near $iterm
        if {abs($distance - $split_distance) <= $level_tolerance} {
          lappend level_ys $y
        }
      }
    }
    set repeater [add_repeater $block $repeater_master "bcast_repeater_${bit}_$column" $net $iterms]
    dict lappend banks "$margin $column" [list $pin_x $repeater]
    if {[llength $far] > 0 && [llength $level_ys] > 0} {
      set riser [[$repeater findITerm Y] getNet]
      set middle_repeater [add_repeater $block $repeater_master "bcast_repeater_${bit}_${column}_middle" $riser $far]
      set channel "[tcl::mathfunc::min {*}$level_ys] [tcl::mathfunc::max {*}$level_ys]"
      dict lappend channel_banks "$channel $column" [list $pin_x $middle_repeater]
    }
  }
}

# Stack each column's repeaters in six rows beside the array, in pin order
set repeaters 0
dict for {key bank} $banks {
  set margin [lindex $key 0]
  set index 0
  foreach item [lsort -integer -index 0 $bank] {
    lassign $item pin_x repeater
    set row [expr {$index % 6 + 1}]
    set x [expr {($pin_x - $repeater_width / 2) / $site_width * $site_width}]
    if {$margin eq "south_margin"} {
      set y [expr {(($array_bottom - $halo) / $row_height - $row) * $row_height}]
    } else {
      set y [expr {(($array_top + $halo + $row_height - 1) / $row_height + $row - 1) * $row_height}]
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr index
    incr repeaters
  }
}

# Stack the middle repeaters over the rows of their channel, in pin order
dict for {key bank} $channel_banks {
  lassign $key channel_bottom channel_top
  set first_row [expr {($channel_bottom + $halo + $row_height - 1) / $row_height}]
  set rows [expr {max(1, ($channel_top - $halo) / $row_height - $first_row)}]
  set index 0
  foreach item [lsort -integer -index 0 $bank] {
    lassign $item pin_x repeater
    set x [expr {($pin_x - $repeater_width / 2) / $site_width * $site_width}]
    set y [expr {($first_row + $index % $rows) * $row_height}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    incr index
    incr repeaters
  }
}
global_connect
puts "place: $repeaters broadcast repeaters"

# Move each trunk register, with the inverter behind its output, to the middle
# of its four repeaters. Global placement leaves it by the tile that feeds it,
# which makes the way to the far column the whole array wide.
set moved 0
foreach net [dict keys $loads] {
  set xs {}
  set margin_y ""
  foreach iterm [$net getITerms] {
    if {[string match bcast_repeater_* [[$iterm getInst] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      set margin_y $y
    }
  }
  if {$margin_y eq ""} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / $site_width * $site_width}]
  if {$margin_y < $array_bottom} {
    set y [expr {$margin_y - 6 * $row_height}]
  } else {
    set y [expr {$margin_y + 6 * $row_height}]
  }
  set driver_net $net
  for {set level 0} {$level < 3} {incr level} {
    set driver ""
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver getPlacementStatus] in {FIRM LOCKED}} {
      break
    }
    $driver setLocation $x $y
    incr moved
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm D]}]
    if {[string match SDF* [[$driver getMaster] getName]] || $input eq "NULL"} {
      break
    }
    set driver_net [$input getNet]
  }
}
puts "place: $moved trunk cells moved to the middle of their repeaters"

# Keep the repeaters and their risers out of later rebuffering, which would
# mix the columns again
set_dont_touch [get_cells bcast_repeater_*]
set_dont_touch [get_nets bcast_riser_*]

# Stitch the top's own flops into chains 64 to 67 by location
source $::env(FLOW_DIR)/top/scan_chains.tcl

# Add the spare cells, after the stitch so that their flops stay off the chains
add_spare_cells $spare_sites $spare_cells $spare_tie_cell $spare_cluster_rows clk $build_dir/reports/spare_cells.rpt

# Buffer every input and output port, as sign-off asks of each port that
# switches. Both flags are given, because without them the sign-off aim
# leaves out the ports whose outside the constraints describe.
buffer_ports -inputs -outputs

# Put a delay cell in front of each lane register. Every lane input needs
# 20 to 60 ps of hold at its first register, for the derates on its deep
# capture clock against the early reference of the input delay, which no
# reconvergence credit offsets on a port path. One delay cell beside the
# register gives most of it, where hold repair builds a chain of smaller
# cells (run hold-2).
set lane_delay_master [[ord::get_db] findMaster $lane_delay_cell]
set lane_delays 0
foreach bterm [$block getBTerms] {
  if {![string match lane_data* [$bterm getName]]} {
    continue
  }
  set registers {}
  foreach driver [[$bterm getNet] getITerms] {
    if {[$driver isInputSignal]} {
      set net [[[$driver getInst] findITerm Y] getNet]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          lappend registers $load
        }
      }
    }
  }
  if {[llength $registers] != 1} {
    error "place: [$bterm getName] reaches [llength $registers] register inputs through its buffer, not one"
  }
  set load [lindex $registers 0]
  set net [$load getNet]
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  set delay [odb::dbInst_create $block $lane_delay_master "hold_lane_data_$bit"]
  $delay setLocation {*}[[$load getInst] getLocation]
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "lane_data_delayed_$bit"]
  $load disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  $load connect $delayed
  incr lane_delays
}
global_connect
puts "place: $lane_delays delay cells in front of the lane registers"

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# Estimate wires from a global route, since the long nets must climb to M7 over the tiles
file delete -force $build_dir/3_congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/3_congestion.rpt
estimate_parasitics -global_routing

# Repair setup on the long broadcast and enable wires
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $build_dir/3_congestion.rpt
estimate_parasitics -global_routing

# Check macros and supplies
source $::env(FLOW_DIR)/top/legal.tcl

# Check that every broadcast net still serves one tile column
set mixed 0
foreach inst [$block getInsts] {
  if {![regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match bcast_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {[regexp {g_tile\\?\[([0-9]+)\\?\]} [$other_inst getName] -> other_tile] && $other_tile / 4 != $tile / 4} {
        incr mixed
        break
      }
    }
  }
}
puts "place: $mixed tile broadcast pins share a net with another column"
if {$mixed > 0} {
  error "place: broadcast risers mix tile columns"
}

# Count the top's own cells
set counts {logic 0 repair 0 repeaters 0 spares 0 taps 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tap_master} {
    dict incr counts taps
  } elseif {[string match bcast_repeater_* [$inst getName]]} {
    dict incr counts repeaters
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } elseif {[regexp {^(load_slew|rebuffer|max_[a-z]+|split|wire|hold|input|output)[0-9]} [$inst getName]]} {
    dict incr counts repair
  } else {
    dict incr counts logic
  }
}
puts [format "place: %d cells without taps (%d from synthesis, %d broadcast repeaters, %d repair buffers), %d taps" \
  [expr {[dict get $counts logic] + [dict get $counts repeaters] + [dict get $counts repair]}] \
  [dict get $counts logic] [dict get $counts repeaters] [dict get $counts repair] [dict get $counts taps]]
puts "place: [dict get $counts spares] spare cells, not counted above"

# Report timing at placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
puts "place: enable path, valid_q copies to the tile advance pins"
report_checks -path_delay max -to [get_pins -hierarchical g_tile*/advance] -format full_clock_expanded
puts "place: broadcast path, tile bcast_out to the trunk registers"
report_checks -path_delay max -from [get_pins -hierarchical g_tile*/bcast_out*] -format full_clock_expanded
puts "place: broadcast path, trunk registers to tile bcast_in"
report_checks -path_delay max -to [get_pins -hierarchical g_tile*/bcast_in*] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "place: %d slew, %d capacitance and %d fanout violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "place: wrote $build_dir/3_place.odb and $build_dir/3_place.def"
