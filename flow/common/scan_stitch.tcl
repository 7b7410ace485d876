# Scan chain stitching

# Join placed scan flops into chains, one per scan input, by location
# The flops are cut into bands of equal count, one band per chain, in the
# order of the chains' input ports. Each band is walked in an even number of
# strips, back and forth, so a chain starts and ends on its ports' edge. The
# strip count balances the length along the strips against the zigzag
# across them.
proc stitch_scan_chains {flops scan_inputs scan_outputs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set chain_count [llength $scan_inputs]

  # Locate the flops
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 2 $located]

  # Order the chains by the height of their input ports
  set chains {}
  foreach input $scan_inputs output $scan_outputs {
    set port [$block findBTerm $input]
    if {$port eq "NULL" || [$block findBTerm $output] eq "NULL"} {
      error "scan stitch: no port $input or $output"
    }
    set box [$port getBBox]
    lappend chains [list $input $output [$box xMin] [$box yMin]]
  }
  set chains [lsort -integer -index 3 $chains]

  set total [llength $located]
  set start 0
  set report {}
  set chain_index 0
  foreach chain $chains {
    lassign $chain input output port_x port_y
    incr chain_index
    set end [expr {$chain_index * $total / $chain_count}]
    set band [lrange $located $start [expr {$end - 1}]]
    set start $end
    set count [llength $band]

    # Walk the band in strips
    set band_height [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($dbu)}]
    set width [expr {[$die dx] / double($dbu)}]
    set strips [expr {max(2, 2 * round(sqrt($count * $band_height / (3.0 * $width)) / 2.0))}]
    set west_first [expr {$port_x > [$die xMin] + [$die dx] / 2}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set piece [lsort -integer -index 1 [lrange $band [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]]
      if {($strip % 2 == 0) == $west_first} {
        set piece [lreverse $piece]
      }
      lappend order {*}$piece
    }

    # Connect input port, flops and output port in order
    set previous_net [[$block findBTerm $input] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block $input]
      [$block findBTerm $input] connect $previous_net
    }
    set length 0
    set previous_point [list $port_x $port_y]
    foreach item $order {
      lassign $item inst x y
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $previous_net
      set output_pin [$inst findITerm QN]
      set previous_net [$output_pin getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output_pin connect $previous_net
      }
      incr length [expr {abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
      set previous_point [list $x $y]
    }
    set output_port [$block findBTerm $output]
    set old_net [$output_port getNet]
    $output_port disconnect
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    $output_port connect $previous_net
    lappend report [format "%s -> %s: %d flops in %d strips, %.0f um" \
      $input $output $count $strips [expr {$length / double($dbu)}]]
  }
  foreach line $report {
    puts "scan stitch: $line"
  }
}

# Remove a net that nothing reads, with the buffers and tie cells behind it
# The RTL ties each scan output low through synthesis's tie cell and port
# buffer, which drive nothing once the port joins its chain.
proc remove_dead_net {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
      error "scan stitch: [$inst getName] ($master) drives the unread net [$net getName]"
    }
    lappend drivers $inst
  }
  set inputs {}
  set removed 0
  foreach inst $drivers {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName]), which drove only [$net getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr removed [remove_dead_net $input]
  }
  return $removed
}
