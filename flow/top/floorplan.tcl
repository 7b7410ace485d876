# Top floorplan

source $::env(FLOW_DIR)/top/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the netlist with the tile and SRAM views
source $::env(FLOW_DIR)/common/platform_lef.tcl
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(TILE_LEF)
source $::env(FLOW_DIR)/common/platform.tcl
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design saf_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length in microns down to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Read the macro sizes
set tile_master [[ord::get_db] findMaster saf_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
puts [format "floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" \
  $tile_width $tile_height $sram_width $sram_height]

# Keep macro origins on a common grid of the M5 and M7 tracks in x and the
# M4 tracks in y, so that every tile pin lands on a top track.
set x_grid $macro_x_grid
set y_grid $macro_y_grid
set column_pitch [snap_down [expr {$tile_width + $column_channel}] $x_grid]
set row_pitch [snap_down [expr {$tile_height + $row_channel - $y_grid}] $y_grid]

# Derive the die from the tile array, 1.5:1
set core_height [expr {$south_margin + 3 * $row_pitch + $tile_height + $north_margin}]
set die_height [snap_down [expr {$core_height + 2 * $core_margin}] 0.27]
set die_width [snap_down [expr {$aspect_ratio * $die_height}] 0.054]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set array_left [snap_down [expr {$core_left + $column_channel}] $x_grid]
set array_bottom [snap_down [expr {$core_bottom + $south_margin}] $y_grid]
set array_right [expr {$array_left + 3 * $column_pitch + $tile_width}]
set array_top [expr {$array_bottom + 3 * $row_pitch + $tile_height}]
set strip_left [expr {$array_right + $column_channel}]
set strip_width [expr {$core_right - $strip_left}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height [expr {$core_right - $core_left}] \
  [expr {$core_top - $core_bottom}] [expr {$die_width / $die_height}]]
puts [format "floorplan: channels %.3f um west of the array, %.3f um between columns, %.3f um between rows" \
  [expr {$array_left - $core_left}] [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]
puts [format "floorplan: south margin %.3f um, north margin %.3f um, east strip %.3f um" \
  [expr {$array_bottom - $core_bottom}] [expr {$core_top - $array_top}] $strip_width]

# Place the tiles, rows 1 and 3 mirrored about the x axis
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saf_tile"} {
    regexp {g_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 16} {
  error "floorplan: found [dict size $tiles] tiles, expected 16"
}
set tile_height_dbu [$tile_master getHeight]
set y_grid_dbu [expr {round($y_grid * $dbu)}]
foreach index [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $index]
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set x [expr {$array_left + $column * $column_pitch}]
  set y [expr {$array_bottom + $row * $row_pitch}]
  set orientation R0
  if {$row % 2 == 1} {
    # A mirrored tile keeps its M4 pins on track only if its top edge
    # sits half a track pitch off the grid.
    set orientation MX
    set y_dbu [expr {round($y * $dbu)}]
    set shift [expr {($y_dbu + $tile_height_dbu - $y_grid_dbu / 2) % $y_grid_dbu}]
    set y [expr {($y_dbu - $shift) / double($dbu)}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: tile %2d column %d row %d at (%.3f, %.3f) %s" \
    $index $column $row $x $y $orientation]
}

# Place the SRAMs in three columns of five, pins facing west
set sram_column_x {}
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$core_right - $apb_width - (3 - $column) * $sram_width - (2 - $column) * $sram_gap}]
  lappend sram_column_x [snap_down $x $x_grid]
}
set sram_slot [expr {($core_top - $core_bottom) / 5.0}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 15} {
  error "floorplan: found [dict size $srams] SRAMs, expected 15"
}
foreach index [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $index]
  set column [expr {$index / 5}]
  set slot [expr {$index % 5}]
  set x [lindex $sram_column_x $column]
  set y [snap_down [expr {$core_bottom + ($slot + 0.5) * $sram_slot - $sram_height / 2}] $y_grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts [format "floorplan: SRAM %2d column %d at (%.3f, %.3f) R0" $index $column $x $y]
}
puts [format "floorplan: sequencer area %.3f um wide, APB area %.3f um wide" \
  [expr {[lindex $sram_column_x 0] - $array_right}] \
  [expr {$core_right - [lindex $sram_column_x 2] - $sram_width}]]

# Block the tiles to standard cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Keep global placement out of the channels inside the array
proc soft_blockage {block dbu x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
for {set column 0} {$column <= 4} {incr column} {
  set x2 [expr {$array_left + $column * $column_pitch}]
  set x1 [expr {$x2 - $column_pitch + $tile_width}]
  soft_blockage $block $dbu $x1 $array_bottom $x2 $array_top
}
for {set row 1} {$row <= 3} {incr row} {
  set y2 [expr {$array_bottom + $row * $row_pitch}]
  set y1 [expr {$y2 - $row_pitch + $tile_height}]
  soft_blockage $block $dbu $array_left $y1 $array_right $y2
}

# Mark the margins that hold the link, trunk and sum stages
proc margin_region {block dbu name x1 y1 x2 y2} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbGroup_create $region $name
}
margin_region $block $dbu south_margin $core_left $core_bottom $strip_left $array_bottom
margin_region $block $dbu north_margin $core_left $array_top $strip_left $core_top

# Spread a list of ports evenly along one edge
proc place_edge {ports layer edge from to} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      bottom { set location [list $position 0] }
      top { set location [list $position $die_height] }
      left { set location [list 0 $position] }
      right { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Place the lanes under their tile columns
suppress_message PPL 70
for {set column 0} {$column < 4} {incr column} {
  set ports {}
  for {set bit [expr {160 * $column}]} {$bit < 160 * ($column + 1)} {incr bit} {
    lappend ports "lane_data\[$bit\]"
  }
  set x [expr {$array_left + $column * $column_pitch}]
  place_edge $ports $edge_layer_vertical bottom $x [expr {$x + $tile_width}]
}
set center_channel [expr {$array_left + $column_pitch + $tile_width}]
place_edge {lane_frame lane_valid clk rst_n} $edge_layer_vertical bottom \
  $center_channel [expr {$center_channel + $column_pitch - $tile_width}]

# Place the sum lanes over the columns that feed them
for {set lane 0} {$lane < 4} {incr lane} {
  set ports {}
  for {set bit [expr {14 * $lane}]} {$bit < 14 * ($lane + 1)} {incr bit} {
    lappend ports "sum_data\[$bit\]"
  }
  set x [expr {$array_left + $lane * $column_pitch}]
  place_edge $ports $edge_layer_vertical top $x [expr {$x + $tile_width}]
}
place_edge {sum_frame sum_valid} $edge_layer_vertical top \
  $center_channel [expr {$center_channel + $column_pitch - $tile_width}]

# Place the trigger and the APB port on the east edge
set ports {trig pclk presetn psel penable pwrite pready pslverr}
foreach bus {paddr pstrb pprot pwdata prdata} {
  set names {}
  foreach port [get_ports $bus*] {
    lappend names [get_property $port name]
  }
  lappend ports {*}[lsort -dictionary $names]
}
place_edge $ports $edge_layer_horizontal right $core_bottom $core_top

# Place each tile row's scan chains beside that row, the top's own chains in the south margin
for {set row 0} {$row < 4} {incr row} {
  set ports {}
  for {set column 0} {$column < 4} {incr column} {
    set tile [expr {4 * $column + $row}]
    for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
      lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set y [expr {$array_bottom + $row * $row_pitch}]
  place_edge $ports $edge_layer_horizontal left $y [expr {$y + $tile_height}]
}
set ports {scan_en test_mode}
for {set chain 64} {$chain < 68} {incr chain} {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $ports $edge_layer_horizontal left $core_bottom $array_bottom

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    puts "floorplan: port [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced ports not placed"
}

# Read the frozen pin table. The supply pins are left out, because the
# power grid stage makes them.
set channel [open $::env(PIN_TABLE)]
set columns {}
set frozen_pins {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    die { set frozen_die [lrange $fields 1 end] }
    core { set frozen_core [lrange $fields 1 end] }
    units { set frozen_units [lindex $fields 1] }
    pin { set columns $fields }
    default {
      if {[string match "#*" $line] || ![llength $columns]} continue
      set row {}
      foreach column $columns value $fields {
        dict set row $column $value
      }
      if {[dict get $row use] eq "SIGNAL"} {
        dict lappend frozen_pins [dict get $row pin] $row
      }
    }
  }
}
close $channel
if {$frozen_units != $dbu} {
  error "floorplan: the pin table is in $frozen_units units per micron, the design in $dbu"
}

# Compare the die and the core with the table
set differences 0
foreach area {die core} box [list [$block getDieArea] [$block getCoreArea]] frozen_box [list $frozen_die $frozen_core] {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$corners ne $frozen_box} {
    puts "floorplan: $area $corners differs from the pin table's $frozen_box"
    incr differences
  }
}

# Compare every signal port's direction and shapes with the table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $frozen_pins $name]} {
    puts "floorplan: port $name is not in the pin table"
    incr differences
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set frozen_shapes {}
  foreach row [dict get $frozen_pins $name] {
    dict with row {
      if {$orientation ne "N"} {
        error "floorplan: pin table orientation $orientation of $name is not handled"
      }
      lappend frozen_shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  set frozen_direction [dict get [lindex [dict get $frozen_pins $name] 0] direction]
  if {[lsort $shapes] ne [lsort $frozen_shapes] || [$bterm getIoType] ne $frozen_direction} {
    puts "floorplan: port $name [$bterm getIoType] $shapes differs from the pin table's $frozen_direction $frozen_shapes"
    incr differences
  }
  dict unset frozen_pins $name
}
foreach name [dict keys $frozen_pins] {
  puts "floorplan: pin table port $name is not in the design"
  incr differences
}
if {$differences > 0} {
  error "floorplan: $differences differences from the frozen pin table"
}
puts "floorplan: die, core and [llength [$block getBTerms]] ports equal the frozen pin table"

write_db $build_dir/1_floorplan.odb
puts "floorplan: wrote $build_dir/1_floorplan.odb"
