# Top stage reports

# Report the late, derated arrival of one clock at a set of clock pins
proc report_arrivals {stage label pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "$stage: no clock arrival at the $label"
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s: clock arrival at %d %s: min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
    $stage [llength $arrivals] $label [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  return $mean
}

# Report clk at the top's registers, the tile clock pins and the SRAMs, and
# pclk at its registers
proc report_top_clock {stage} {
  set registers {}
  set tiles {}
  set srams {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "saf_tile"} {
      lappend tiles $pin
    } elseif {$master eq "fakeram_256x64"} {
      lappend srams $pin
    } elseif {![string match ICG* $master]} {
      lappend registers $pin
    }
  }
  set register_mean [report_arrivals $stage "clk registers" $registers]
  set tile_mean [report_arrivals $stage "tile clock pins" $tiles]
  report_arrivals $stage "SRAM clock pins" $srams
  report_arrivals $stage "pclk registers" [all_registers -clock pclk -clock_pins]
  puts [format "%s: top registers arrive %.1f ps after the tile clock pins" $stage [expr {$register_mean - $tile_mean}]]

  # Compare the link and sum stages, which face the ports, with the mean
  # arrival that the port budgets count from
  foreach corner {SS FF} {
    puts [format "%s: mean clk arrival for the port budgets, %s: %.1f ps" $stage $corner [mean_clock_arrival clk $corner]]
  }
  report_arrivals $stage "link stage registers" [get_pins -of_objects [get_cells u_link.* -filter "ref_name !~ ICG*"] -filter "is_clock==1"]
  report_arrivals $stage "sum stage registers" [get_pins -of_objects [get_cells u_sum.* -filter "ref_name !~ ICG*"] -filter "is_clock==1"]
}

# Report the top's own cells and their SLVT share, taps, fill and macros left out
proc report_cells {stage} {
  set cells 0
  set slvt 0
  set spares 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "%s: %d cells without taps, fill and macros, %d SLVT (%.1f%%)" $stage $cells $slvt \
    [expr {100.0 * $slvt / max(1, $cells)}]]
  puts "$stage: $spares spare cells, not counted above"
}
