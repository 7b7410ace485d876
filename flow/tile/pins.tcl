# Tile pins

source $::env(FLOW_DIR)/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/2_pdn.odb
suppress_message PPL 70

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Collect the supply straps that edge pins must keep clear of
# A pin on a strap's track could only leave the edge by a jog, so those
# tracks are skipped. The clearance is the layer spacing plus half a pin.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $long_edge_layer} {
        continue
      }
      lappend strap_spans [list [expr {[$box xMin] - 60}] [expr {[$box xMax] + 60}]]
    }
  }
}
puts "pins: [llength $strap_spans] $long_edge_layer straps kept clear"

# Place a list of ports along one edge, each on the free track nearest its target
proc place_edge_pins {names layer edge targets} {
  global block tech dbu die_width die_height strap_spans
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$edge eq "south" || $edge eq "north"} {
    set tracks [$grid getGridX]
    set spans $strap_spans
  } else {
    set tracks [$grid getGridY]
    set spans {}
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set used [dict create]
  foreach name $names target $targets {
    if {[llength [get_ports $name]] != 1} {
      error "pins: no port $name"
    }
    set index [expr {round(($target * $dbu - $first) / double($pitch))}]
    for {set step 0} {$step < 200} {incr step} {
      set candidate [expr {$index + (($step % 2) ? -(($step + 1) / 2) : ($step / 2))}]
      if {$candidate < 1 || $candidate >= [llength $tracks] - 1 || [dict exists $used $candidate]} {
        continue
      }
      set position [lindex $tracks $candidate]
      set clear 1
      foreach span $spans {
        if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
    dict set used $candidate 1
    set along [expr {$position / double($dbu)}]
    switch $edge {
      south {set location [list $along 0]}
      north {set location [list $along $die_height]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts "pins: [llength $names] on the $edge edge ($layer)"
}

# Spread a list of ports evenly between two points of an edge
proc spread {count from to} {
  set step [expr {($to - $from) / double($count)}]
  set targets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend targets [expr {$from + ($i + 0.5) * $step}]
  }
  return $targets
}

# Order the broadcast by bit, then lane, in ten slices along each long edge
# Side A (lanes 0 to 31) is on the south edge and side B on the north edge,
# so slice b holds bit b of all 64 lanes in the same tenth of the length.
# The settings bus is shared out over the slices. The slices keep clear of
# the corners, where the top's broadcast wiring would otherwise reach the
# outermost pins through the corners of its channels, which global routing
# overflowed.
set edge_cfg(south) {}
for {set bit 0} {$bit < 30} {incr bit} {
  lappend edge_cfg(south) "cfg_data\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend edge_cfg(south) "cfg_slot\[$bit\]"
}
lappend edge_cfg(south) cfg_write
set edge_cfg(north) {}
for {set bit 30} {$bit < 60} {incr bit} {
  lappend edge_cfg(north) "cfg_data\[$bit\]"
}
set first_lane(south) 0
set first_lane(north) 32
set slice_width [expr {($die_width - 2 * $long_edge_inset) / 10.0}]
foreach edge {south north} {
  set names {}
  set targets {}
  set cfg_count [llength $edge_cfg($edge)]
  for {set bit 0} {$bit < 10} {incr bit} {
    set slice_names {}
    for {set lane $first_lane($edge)} {$lane < $first_lane($edge) + 32} {incr lane} {
      lappend slice_names "bcast_in\[[expr {10 * $lane + $bit}]\]"
    }
    for {set i 0} {$i < $cfg_count} {incr i} {
      if {$i * 10 / $cfg_count == $bit} {
        lappend slice_names [lindex $edge_cfg($edge) $i]
      }
    }
    lappend names {*}$slice_names
    set slice_start [expr {$long_edge_inset + $bit * $slice_width}]
    lappend targets {*}[spread [llength $slice_names] $slice_start [expr {$slice_start + $slice_width}]]
  }
  place_edge_pins $names $long_edge_layer $edge $targets
}

# Put the lanes, the broadcast outputs and the controls on the west edge
set names {}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend names "lane_data\[$bit\]"
}
lappend names lane_frame swap advance clk rst_n
for {set bit 0} {$bit < 40} {incr bit} {
  lappend names "bcast_out\[$bit\]"
}
place_edge_pins $names $short_edge_layer west [spread [llength $names] 0 $die_height]

# Put the sum and scan ports on the east edge, each chain's pair near its band
set names {"scan_in[0]" "scan_out[0]"}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend names "sum_data\[$bit\]"
}
lappend names "scan_in\[1\]" "scan_out\[1\]"
for {set bit 5} {$bit < 10} {incr bit} {
  lappend names "sum_data\[$bit\]"
}
lappend names sum_frame sum_valid scan_en "scan_in\[2\]" "scan_out\[2\]"
for {set bit 10} {$bit < 14} {incr bit} {
  lappend names "sum_data\[$bit\]"
}
lappend names "scan_in\[3\]" "scan_out\[3\]"
place_edge_pins $names $short_edge_layer east [spread [llength $names] 0 $die_height]

# Check that every port got a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports without a pin"
}

write_db $build_dir/3_pins.odb
puts "pins: wrote $build_dir/3_pins.odb"
