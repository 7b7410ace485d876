# Tile floorplan

source $::env(FLOW_DIR)/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Read the netlist
source $::env(FLOW_DIR)/common/platform_lef.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_verilog $::env(TILE_NETLIST)
link_design saf_tile

# Sum the cell area as it will be after the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops" \
  [llength [$block getInsts]] $flop_count $cell_area]

# Size the die: core at the target utilization, die at the aspect ratio
# The die height H solves (r H - 2 m) (H - 2 m) = A for the aspect ratio r,
# the core area A and the core margin m, and is then rounded to whole rows.
set row_height 0.27
set site_width 0.054
set core_target [expr {$cell_area / $core_utilization}]
set ratio_sum [expr {$aspect_ratio + 1.0}]
set height_exact [expr {($core_margin * $ratio_sum + sqrt(($core_margin * $ratio_sum) ** 2 \
  - $aspect_ratio * (4.0 * $core_margin ** 2 - $core_target))) / $aspect_ratio}]
set die_height [expr {round($height_exact / $row_height) * $row_height}]
set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um (ratio %.3f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: core %.1f um2, utilization %.1f%% with scan flops" \
  [expr {$core_width * $core_height}] [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Swap in scan flops
set scan_enable_port scan_en
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Limit routing to the tile's layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/1_floorplan.odb
puts "floorplan: wrote $build_dir/1_floorplan.odb"
