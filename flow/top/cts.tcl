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

# Take the SRAMs' clock gates off clk. The tree builder would put them on
# one tree with the tiles, balanced to the tiles' pins, which clocks the
# SRAMs long before the registers that they talk to. Each gate drives its
# SRAM's clock pin alone, on a net renamed after the SRAM's index.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set sram_iterm [$inst findITerm $sram_clock_pin]
  set gated_net [$sram_iterm getNet]
  set gate ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match $sram_gate_pattern [[$gate getMaster] getName]] || [llength [$gated_net getITerms]] != 2} {
    error "cts: [$inst getName] is not clocked by a clock gate of its own"
  }
  regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
  $gated_net rename "sram_gated_clock_$index"
  $gated_net setSigType CLOCK
  set gate_iterm [$gate findITerm CLK]
  lappend sram_clocks [list $index $gate_iterm [$gate_iterm getNet] $sram_iterm]
  $gate_iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock gates taken off the tree"

# Build the trees of clk and pclk. The tiles' views give their own insertion,
# so the top's registers are balanced against the tiles' registers, not
# against their clock pins.
puts "cts: building the trees"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones
report_cts
detailed_placement

# Re-stitch each clock's chains along the built trees, so that a shift hop
# stays below one clock gate and leaf and needs no hold buffer
source $::env(FLOW_DIR)/common/scan_reorder.tcl
dict for {clock chains} $scan_chains {
  reorder_clock_chains $chains $scan_gate_penalty $scan_held_pattern $scan_end_distance
}

# Time the ports and the clock pins against the built trees
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(FLOW_DIR)/top/flow_exceptions.tcl
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# Give the SRAMs a small tree of their own, balanced to the mean arrival of
# the top's registers, which the tiles' registers share through their views.
# Hung on the nearest leaf nets of the register tree, they spread over 157 ps
# (run flat-1), since those nets lie at different depths of the tree and up
# to 159 um away. The small tree has a root buffer in the middle of the SRAM
# array, a buffer for each row of SRAMs, and each SRAM's clock gate beside its
# clock pin. The root hangs on the event memory's own branch of the register
# tree, and delay buffers ahead of the root and of each gate take up the
# rest, measured on wires estimated from the placement.

# The nets of the tree below a port's net, each with the clock buffer that
# drives it ("" for the port's own net)
proc clock_tree_nets {port_net} {
  set nets [list $port_net ""]
  set pending [list $port_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out $inst
          lappend pending $out
        }
      }
    }
  }
  return $nets
}

# The late arrival at a pin given by name, in ps
proc named_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "cts: no clock arrival at $name"
  }
  return $arrival
}

# The late arrival at the clock pin of SRAM index, behind its gate
proc sram_arrival {index} {
  set net_name "sram_gated_clock_$index"
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength $pins] != 1} {
    error "cts: $net_name has [llength $pins] loads in place of one SRAM clock pin"
  }
  set arrival [get_property $pins arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "cts: no clock arrival on $net_name"
  }
  return $arrival
}

# The mean late arrival at the top's own registers on clk
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in {saf_tile fakeram_256x64} || [string match ICG* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clock arrival at the top's registers"
  }
  return [expr {$sum / $count}]
}

# Place a new buffer near a point, in a placement row
proc new_clock_buffer {block master name x y} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {max(0, $x - [$master getWidth])}] [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a delay buffer ahead of a clock input pin, beside its cell
set sram_pads 0
proc pad_ahead {block input} {
  global sram_pad_master sram_pads
  set net [$input getNet]
  lassign [[$input getInst] getLocation] x y
  set pad [new_clock_buffer $block $sram_pad_master "sram_clock_pad_$sram_pads" $x $y]
  set padded [odb::dbNet_create $block "sram_clock_padded_$sram_pads"]
  $padded setSigType CLOCK
  incr sram_pads
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $input connect $padded
}

set dbu [$block getDbUnitsPerMicron]
set sram_row_master [[ord::get_db] findMaster $sram_row_buffer]
set sram_root_master [[ord::get_db] findMaster $sram_root_buffer]
set sram_pad_master [[ord::get_db] findMaster $sram_pad_buffer]
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The SRAMs by row and column of their clock pins
set clk_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach sram $sram_clocks {
  lassign $sram index gate_iterm root sram_iterm
  if {$root ne $clk_net} {
    error "cts: the clock gate of SRAM $index is clocked by [$root getName], not clk"
  }
  set box [$sram_iterm getBBox]
  lappend sram_pins [list $index $gate_iterm [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set columns [lsort -integer -unique [lmap pin $sram_pins {lindex $pin 2}]]
set rows [lsort -integer -unique [lmap pin $sram_pins {lindex $pin 3}]]
set middle_x [lindex $columns [expr {[llength $columns] / 2}]]
set middle_y [lindex $rows [expr {[llength $rows] / 2}]]
puts "cts: [llength $sram_pins] SRAMs in [llength $rows] rows and [llength $columns] columns"

# Build the small tree: root, row buffers, pin buffers. The row buffers and
# the root stand in the channel left of the middle column, below the pins.
# No buffer shares its net's name: a parasitics reader took the one for the
# other and left those nets without wires.
set channel_x [expr {$middle_x - 2 * $dbu}]
set root [new_clock_buffer $block $sram_root_master sram_clock_root_buffer $channel_x [expr {$middle_y - 6 * $row_height}]]
set root_net [odb::dbNet_create $block sram_clock_root]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
set row_nets {}
foreach y $rows {
  set row_index [lsearch $rows $y]
  set row_buffer [new_clock_buffer $block $sram_row_master "sram_clock_row_buffer_$row_index" $channel_x [expr {$y - 3 * $row_height}]]
  set row_net [odb::dbNet_create $block "sram_clock_row_$row_index"]
  $row_net setSigType CLOCK
  [$row_buffer findITerm A] connect $root_net
  [$row_buffer findITerm Y] connect $row_net
  dict set row_nets $y $row_net
}
# Stand each clock gate beside its SRAM's clock pin, on its row's net. The
# RTL's gate is the smallest, which drives the macro's clock pin too slowly.
set gate_inputs {}
foreach pin $sram_pins {
  lassign $pin index gate_iterm x y
  set gate [$gate_iterm getInst]
  $gate swapMaster $sram_gate_master
  $gate setLocation [expr {max(0, $x - 2 * $dbu - [$sram_gate_master getWidth])}] [expr {$y / $row_height * $row_height}]
  $gate setPlacementStatus PLACED
  $gate_iterm connect [dict get $row_nets $y]
  dict set gate_inputs $index $gate_iterm
}

# Find how late the SRAM pins come after the root's input, and the arrival
# that the root's input needs for the latest of them to meet the registers.
# The registers' mean is taken before the root loads the port's net, which
# a driving cell at the port feeds.
estimate_parasitics -placement
set target [register_mean_arrival]
set tree_root ""
foreach iterm [$clk_net getITerms] {
  if {[string match clkbuf* [[$iterm getInst] getName]]} {
    set tree_root [$iterm getInst]
  }
}
if {$tree_root eq ""} {
  error "cts: no root buffer on the clk port's net"
}
set root_delay [expr {[named_arrival [$tree_root getName]/Y] - [named_arrival [$tree_root getName]/A]}]
# The root's own delay is taken as that of the register tree's root buffer,
# since on the port's net its input would see a slower edge than on the net
# that it will hang on.
[$root findITerm A] connect $clk_net
estimate_parasitics -placement
set root_arrival [named_arrival sram_clock_root_buffer/Y]
set latest 0
dict for {index input} $gate_inputs {
  set latest [expr {max($latest, [sram_arrival $index] - $root_arrival)}]
}
set latest [expr {$latest + $root_delay}]
set wanted [expr {$target - $latest}]
foreach row_index [lsort -integer [lmap y $rows {lsearch $rows $y}]] {
  puts [format "cts: SRAM tree row %d at %.1f ps after the root's output" $row_index \
    [expr {[named_arrival sram_clock_row_buffer_$row_index/Y] - $root_arrival}]]
}
puts [format "cts: registers' mean arrival %.1f ps, SRAM tree %.1f ps at most, root input wanted at %.1f ps" \
  $target $latest $wanted]

[$root findITerm A] disconnect
estimate_parasitics -placement

# Hang the root on the event memory's branch of the register tree, the
# deepest tree net above every register of the event memory. The SRAMs then
# share the clock path of the registers that read and write them, and the
# choice follows the tree's shape. A search for the latest net early enough
# chose among dozens of nets, whose order a change of the tile could turn.
set sram_branch_cells u_memory.*
set tree_parent [dict create]
set tree_driver [dict create]
foreach {net driver} [clock_tree_nets $clk_net] {
  if {$driver ne ""} {
    dict set tree_parent [$net getName] [[$driver findITerm A] getNet]
    dict set tree_driver [$net getName] $driver
  }
}

# The register-tree nets above a register's clock net, the port's net first.
# A register behind a clock gate reaches the tree through the gate's clock pin.
proc tree_path {net} {
  global tree_parent clk_net
  while {$net ne $clk_net && ![dict exists $tree_parent [$net getName]]} {
    set input NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm A]
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  set path [list $net]
  while {[dict exists $tree_parent [$net getName]]} {
    set net [dict get $tree_parent [$net getName]]
    set path [linsert $path 0 $net]
  }
  return $path
}

# Keep the part of the path that every register of the event memory shares
set branch_path ""
set branch_registers 0
foreach pin [get_pins -of_objects [get_cells $sram_branch_cells -filter "is_sequential==1"] -filter "is_clock==1"] {
  set net [$block findNet [get_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [set path [tree_path $net]] eq ""} {
    continue
  }
  if {$branch_path eq ""} {
    set branch_path $path
  }
  set common 0
  while {$common < [llength $path] && [lindex $path $common] eq [lindex $branch_path $common]} {
    incr common
  }
  set branch_path [lrange $branch_path 0 [expr {$common - 1}]]
  incr branch_registers
}
if {!$branch_registers || [llength $branch_path] < 2} {
  error "cts: the event memory's $branch_registers registers share no branch below the clk port's net"
}
puts "cts: the event memory's $branch_registers registers share [[lindex $branch_path end] getName], [expr {[llength $branch_path] - 1}] levels below the port"

# Take the branch, or its parent while it comes too late. A net's arrival is
# taken at its driver, and its wire to the root at the estimated clock wire
# delay from its nearest pin.
lassign [$root getLocation] root_x root_y
foreach best [lreverse [lrange $branch_path 1 end]] {
  set best_distance ""
  foreach iterm [$best getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
    }
  }
  set driver [dict get $tree_driver [$best getName]]
  set best_estimate [expr {[named_arrival [$driver getName]/Y] + $sram_wire_delay * $best_distance}]
  if {$best_estimate <= $wanted} {
    break
  }
  puts [format "cts: %s reaches the SRAM tree's root at about %.1f ps, after %.1f ps, so its parent is taken" \
    [$best getName] $best_estimate $wanted]
}
if {$best_estimate > $wanted} {
  error "cts: no branch above the event memory reaches the SRAM tree's root by [format %.1f $wanted] ps"
}
if {$best_distance > $sram_source_distance} {
  error [format "cts: the SRAM tree's branch %s lies %.1f um from its root, more than %d um" [$best getName] \
    $best_distance $sram_source_distance]
}
[$root findITerm A] connect $best
puts [format "cts: SRAM tree root on %s, %d levels below the port, %.1f um away, about %.1f ps" [$best getName] \
  [lsearch $branch_path $best] $best_distance $best_estimate]

# Pad the root until the latest SRAM pin is within a pad of the registers'
# mean, then each pin's buffer until its pin is too
for {set round 0} {$round < $sram_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set target [register_mean_arrival]
  set latest 0
  dict for {index input} $gate_inputs {
    set latest [expr {max($latest, [sram_arrival $index])}]
  }
  if {$latest >= $target - $sram_pad_tolerance} {
    break
  }
  pad_ahead $block [$root findITerm A]
}
for {set round 0} {$round < $sram_pad_rounds} {incr round} {
  estimate_parasitics -placement
  set target [register_mean_arrival]
  set padded 0
  dict for {index input} $gate_inputs {
    if {[sram_arrival $index] < $target - $sram_pad_tolerance} {
      pad_ahead $block $input
      incr padded
    }
  }
  if {!$padded} {
    break
  }
}
estimate_parasitics -placement
dict for {index input} $gate_inputs {
  puts [format "cts: SRAM %d clock arrival %.1f ps, registers' mean %.1f ps" $index \
    [sram_arrival $index] $target]
}
puts "cts: $sram_pads delay buffers in the SRAM tree"
detailed_placement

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
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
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
