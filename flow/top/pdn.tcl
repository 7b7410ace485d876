# Top power grid

source $::env(FLOW_DIR)/top/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place taps, with rows kept a little off the macros
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts "pdn: $taps taps and end caps"

# Swap the top's flops for scan flops
source $::env(FLOW_DIR)/common/scan_swap.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails, straps outside the tiles, and the upper mesh
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts at 78 nm and the M8 to M9 cuts at 114 nm, because
# the default arrays break the via spacing rules of the layout check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins join the core's M7 straps
define_pdn_grid -name tiles -macro -cells saf_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 and M6 straps over their M4 rails, clear of the pins on the west edge
define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.6 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.6 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# Count the M7 tracks over each tile column that the straps leave to the broadcast
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_spacing [$m7 getSpacing]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "saf_tile"} {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
}
dict for {left right} $columns {
  set blocked 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$wire xMax] > $left && [$wire xMin] < $right} {
          incr blocked [expr {([$wire xMax] - [$wire xMin] + 2 * $m7_spacing + $m7_pitch - 1) / $m7_pitch}]
        }
      }
    }
  }
  set tracks [expr {($right - $left) / $m7_pitch}]
  puts [format "pdn: column at %.3f um has %d M7 tracks, %d under straps, %d for 640 broadcast risers" \
    [expr {$left / double($dbu)}] $tracks $blocked [expr {$tracks - $blocked}]]
}

# Collect the M9 straps of each supply
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set straps [dict map {net xs} $straps {lsort -real -unique $xs}]

# Lay the bumps: a checkerboard over the tiles and margins, and one column
# over each SRAM column in which the supplies take turns, so that each
# supply's bumps stand two spacings apart along a row or column
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sram_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    lappend sram_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set sram_columns [lsort -real -unique $sram_columns]
set array_pitch $bump_spacing_array
set sram_pitch $bump_spacing_sram
set bumps {}
set last_array_x [expr {[lindex $sram_columns 0] - $array_pitch}]
for {set i 0} {$array_pitch * ($i + 1) <= $last_array_x} {incr i} {
  for {set j 0} {$array_pitch * ($j + 1) < $die_height} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$array_pitch * ($i + 1)}] [expr {$array_pitch * ($j + 1)}]]
  }
}
set column 0
foreach x $sram_columns {
  for {set j 0} {$sram_pitch * ($j + 1) < $die_height} {incr j} {
    set net [expr {($column + $j) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x [expr {$sram_pitch * ($j + 1)}]]
  }
  incr column
}

# Feed each bump at three points 6 um apart on each strap of its supply under its pad
set pad_half [expr {$bump_pad / 2}]
set sources {VDD {} VSS {}}
set points {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  set fed 0
  foreach strap [dict get $straps $net] {
    if {abs($strap - $x) > $pad_half} {
      continue
    }
    foreach offset {-6.0 0.0 6.0} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
      dict lappend points $net [list $strap [expr {$y + $offset}]]
    }
    incr fed
  }
  if {$fed == 0} {
    error "pdn: bump $net at ($x, $y) has no M9 strap of its supply under it"
  }
}
set file [open $build_dir/power_sources.toml w]
puts $file "# Supply bumps of saf_top on M9, written by flow/top/pdn.tcl"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join [dict get $sources $net] ",\n  "]"
  puts $file "\]"
}
close $file

# Write the same points as voltage sources for the drop estimate
foreach net {VDD VSS} {
  set file [open $build_dir/bumps_$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $file [format "%.3f, %.3f, 1.6, %s" {*}$point [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
  }
  close $file
}

foreach net {VDD VSS} {
  set count [llength [lsearch -all -index 0 $bumps $net]]
  puts "pdn: $net has $count bumps fed at [llength [dict get $sources $net]] points"
}
puts "pdn: wrote $build_dir/power_sources.toml"

write_db $build_dir/2_pdn.odb
puts "pdn: wrote $build_dir/2_pdn.odb"
