# Tile abstract routing probe

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set orientation $::env(PROBE_ORIENTATION)
set on_track [expr {$::env(PROBE_TRACK) eq "on"}]
set work_dir $::env(PROBE_DIR)
file mkdir $work_dir

# Read the tile's views and the probe
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $view_dir/saf_tile.lef
read_liberty $view_dir/saf_tile_ss.lib
read_verilog $::env(PROBE_NETLIST)
link_design tile_probe

# Place one tile in a die of its own, and a pin on each edge facing its pin
set tile_master [[ord::get_db] findMaster saf_tile]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set die_width [expr {$tile_width + 60.0}]
set die_height [expr {$tile_height + 60.0}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 5.4 5.4 [expr {$die_width - 5.4}] [expr {$die_height - 5.4}]]
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# Find the height that puts the tile's M4 pins on the M4 tracks
# An upright copy needs its bottom edge on a multiple of the pitch. A copy
# mirrored about the x axis has its pins at (height - y), so its bottom edge
# must sit at twice the track offset less the height, modulo the pitch.
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set offset [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $offset}]
set base [expr {round(27.0 * 1000 / $pitch) * $pitch}]
if {$orientation eq "R0"} {
  set shift 0
} else {
  set shift [expr {(2 * $offset - [$tile_master getHeight]) % $pitch}]
}
if {!$on_track} {
  incr shift [expr {$pitch / 2}]
}
set tile_y [expr {($base + $shift) / 1000.0}]
place_inst -name u_tile -location [list 30.0 $tile_y] -orientation $orientation -status FIXED
proc pin_centre {name} {
  set box [[[ord::get_db_block] findITerm u_tile/$name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
lassign [pin_centre {bcast_in[0]}] x y
place_pin -pin_name south_in -layer M5 -location [list $x 0] -force_to_die_boundary
lassign [pin_centre {bcast_in[320]}] x y
place_pin -pin_name north_in -layer M5 -location [list $x $die_height] -force_to_die_boundary
lassign [pin_centre {lane_data[0]}] x y
place_pin -pin_name west_in -layer M4 -location [list 0 $y] -force_to_die_boundary
lassign [pin_centre {sum_data[0]}] x y
place_pin -pin_name east_out -layer M4 -location [list $die_width $y] -force_to_die_boundary
puts "probe: tile $orientation at (30.0, $tile_y), M4 pins [expr {$on_track ? "on" : "off"}] track"

# Route, and count markers and unrouted nets of two or more pins
set_routing_layers -signal M2-M7
global_route
if {[catch {detailed_route -output_drc $work_dir/drc.rpt} message]} {
  puts "probe: FAIL, the router stopped: $message"
  exit 1
}
set markers [llength [regexp -all -inline {violation type} [read [open $work_dir/drc.rpt]]]]
set unrouted 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] eq "SIGNAL" && $terms > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$markers > 0 || $unrouted > 0} {
  puts "probe: FAIL, $markers router markers, $unrouted nets unrouted"
  exit 1
}
puts "probe: PASS, every net routed without markers"
