# Top macro and supply checks

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults 0

# Check that every macro is fixed, on the grid and inside the die
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "legal: $name is not fixed"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "legal: $name is off the manufacturing grid"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "legal: $name is outside the die"
    incr faults
  }
}

# Check that no two macros overlap
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "legal: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr faults
    }
  }
}
puts "legal: [llength $macros] macros checked"

# Check that every supply pin is on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "legal: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}

# Check that each supply grid is joined up
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/grid_$net.rpt} message]} {
    puts "legal: $net grid: $message"
    incr faults
  }
}

if {$faults > 0} {
  error "legal: $faults faults"
}
puts "legal: macros and supplies clean"
