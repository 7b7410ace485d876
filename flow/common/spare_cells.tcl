# Spare cells

# Size a cluster box in database units
proc spare_cluster_size {cells tie_cell lines} {
  set db [ord::get_db]
  set total [[$db findMaster $tie_cell] getWidth]
  set widest $total
  set height 0
  foreach {kind master_name number} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no cell $master_name in the kit"
    }
    set total [expr {$total + $number * [$master getWidth]}]
    set widest [expr {max($widest, [$master getWidth])}]
    set height [$master getHeight]
  }
  return [list [expr {$total / $lines + $widest}] [expr {$lines * $height}]]
}

# Find cluster sites on a grid over the core, clear of the keep-outs
# Soft blockages count as keep-outs too, because the channels that they
# cover carry the broadcast wiring. The grid gets finer until enough sites
# are clear.
proc find_spare_sites {count cells tie_cell lines clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [spare_cluster_size $cells $tie_cell $lines] width height
  set margin [expr {round($clearance * $dbu)}]

  # Collect the keep-outs
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  puts "spare: [llength $keepouts] keep-outs"

  # Index the rows by their bottom edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set first_row [lindex [lsort -integer [dict keys $rows]] 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Shrink the grid pitch until enough sites are clear
  set core_width [$core dx]
  set core_height [$core dy]
  set pitch [expr {sqrt(double($core_width) * $core_height / $count)}]
  while {1} {
    set columns [expr {max(1, round($core_width / $pitch))}]
    set lines_of_grid [expr {max(1, round($core_height / $pitch))}]
    set sites {}
    for {set j 0} {$j < $lines_of_grid} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + ($i + 0.5) * $core_width / $columns - $width / 2}]
        set y [expr {[$core yMin] + ($j + 0.5) * $core_height / $lines_of_grid - $height / 2}]
        set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {$first_row + int(($y - $first_row) / $row_height) * $row_height}]
        set x1 [expr {$x + $width}]
        set y1 [expr {$y + $height}]

        # Keep off the keep-outs
        set clear 1
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$x < $kx1 && $kx0 < $x1 && $y < $ky1 && $ky0 < $y1} {
            set clear 0
            break
          }
        }

        # Stay on rows
        for {set row_y $y} {$clear && $row_y < $y1} {incr row_y $row_height} {
          set covered 0
          if {[dict exists $rows $row_y]} {
            foreach span [dict get $rows $row_y] {
              if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} {
                set covered 1
              }
            }
          }
          set clear $covered
        }
        if {$clear} {
          lappend sites [list $x $y]
        }
      }
    }
    if {[llength $sites] >= $count} {
      break
    }
    set pitch [expr {0.9 * $pitch}]
    if {$pitch < $width} {
      error "spare: only [llength $sites] clear sites for $count clusters"
    }
  }
  puts [format "spare: %d of %d grid points clear at a pitch of %.1f um" \
    [llength $sites] [expr {$columns * $lines_of_grid}] [expr {$pitch / $dbu}]]

  # Drop the surplus evenly
  set chosen {}
  set available [llength $sites]
  for {set k 0} {$k < $count} {incr k} {
    lappend chosen [lindex $sites [expr {int(($k + 0.5) * $available / $count)}]]
  }
  return $chosen
}

# Add a cluster of spare cells at each site
# The flop is left out of dont_touch, because the tree builder stops at such
# a flop. Its clock joins the clock net, so the tree balances it like any
# other sink.
proc add_spare_cells {sites cells tie_cell lines clock_port {report_file ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [spare_cluster_size $cells $tie_cell $lines] width height
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spare: port $clock_port drives no net"
  }

  # Index the row orientations by their bottom edge
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }

  set report ""
  if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report [format "%-10s %10s %10s %6s" cluster x_um y_um cells]
  }
  set added 0
  set cluster 0
  foreach site $sites {
    lassign $site x0 y0

    # Make the tie cell and its net
    set low_net [odb::dbNet_create $block spare_${cluster}_low]
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${cluster}_tielo]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $low_net
      }
    }
    $tie setDoNotTouch 1
    set members [list $tie]

    # Make the gates and the flop
    foreach {kind master_name number} $cells {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        set clocked 0
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
            set clocked 1
          } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $low_net
          }
        }
        if {$clocked} {
          set members [linsert $members 0 $inst]
        } else {
          $inst setDoNotTouch 1
          lappend members $inst
        }
      }
    }

    $low_net setDoNotTouch 1

    # Lay the cluster out in rows, the flop first
    set x $x0
    set y $y0
    foreach inst $members {
      set cell_width [[$inst getMaster] getWidth]
      if {$x > $x0 && $x + $cell_width > $x0 + $width} {
        set x $x0
        incr y [[$inst getMaster] getHeight]
      }
      $inst setOrient [dict get $orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $cell_width
    }
    incr added [llength $members]
    puts [format "spare: cluster %d at (%.3f, %.3f) um, %d cells" $cluster \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $members]]
    if {$report ne ""} {
      puts $report [format "%-10s %10.3f %10.3f %6d" spare_$cluster \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [llength $members]]
    }
    incr cluster
  }
  if {$report ne ""} {
    close $report
  }
  global_connect
  puts "spare: $added cells in $cluster clusters"
  return $added
}
