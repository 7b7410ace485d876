# Top clock latency at one corner, flat over the tiles

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "top_clock_latency: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Keep every figure local, because the constraints set global variables of their own
proc measure_latency {} {
  set corner [setting LATENCY_CORNER]
  set top_netlist [setting LATENCY_TOP_NETLIST]
  set tile_netlist [setting LATENCY_TILE_NETLIST]
  set top_spef [setting LATENCY_TOP_SPEF]
  set tile_spef [setting LATENCY_TILE_SPEF]
  set sdc_file [setting LATENCY_SDC]
  set result_file [setting LATENCY_RESULT]
  foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] {
    if {![file isfile $file]} {
      puts "top_clock_latency: FAIL, missing input $file"
      exit 1
    }
  }

  # Read the cell libraries of the corner
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        puts "top_clock_latency: FAIL, no $group $vt library at corner $corner"
        exit 1
      }
      read_liberty [lindex $matches 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib

  # Link the top over the tile's netlist, with each level's parasitics
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design saf_top
  read_spef $top_spef
  set tiles [get_cells -filter "ref_name == saf_tile" *]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  puts "top_clock_latency: $corner, [llength $tiles] tiles linked with parasitics"

  # Read the mission constraints without port drivers, so that the latency
  # counts from the clock pin, with the constraints' on-chip derate. They
  # are read as before the tree, which spares the flat search for the port
  # budgets' reference register: the budgets play no part in the latency.
  set ::timing_view 1
  read_sdc $sdc_file
  unset ::timing_view
  set_propagated_clock [all_clocks]

  # Collect each clock's registers, the SRAM clock pins and the registers that face each port group
  set clocked {}
  set owners {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set clocked $name {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
        continue
      }
      set pin_name [get_full_name $pin]
      dict set clocked $name $pin_name $pin
      dict set owners [get_full_name [get_cells -of_objects $pin]] $pin_name
    }
  }
  set groups {}
  dict for {clock pins} $clocked {
    dict for {name pin} $pins {
      dict lappend groups [list $clock registers] $name
      dict lappend groups [list $clock [expr {[string match g_tile* $name] ? "tile_registers" : "top_registers"}]] $name
    }
  }
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
  foreach pin [get_pins -of_objects $srams -filter "lib_pin_name == clk"] {
    dict set clocked sram [get_full_name $pin] $pin
    dict lappend groups [list clk sram_clock_pins] [get_full_name $pin]
  }
  foreach {group direction ports} {
    lanes_in in {lane_data* lane_frame lane_valid}
    trig in {trig}
    sums_out out {sum_data* sum_frame sum_valid}
    apb_in in {psel penable pwrite paddr* pwdata* pstrb* pprot*}
    apb_out out {prdata* pready pslverr}
    scan_in in {scan_in*}
    scan_out out {scan_out*}
  } {
    set found {}
    if {$direction eq "in"} {
      foreach endpoint [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
        set owner [get_full_name [get_cells -quiet -of_objects $endpoint]]
        if {[dict exists $owners $owner]} {
          dict set found [dict get $owners $owner] 1
        }
      }
    } else {
      foreach start [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[dict exists $owners [get_full_name [get_cells -quiet -of_objects $start]]] && [string match */CLK $name]} {
          dict set found $name 1
        }
      }
    }
    foreach name [dict keys $found] {
      foreach clock {clk pclk} {
        if {[dict exists $clocked $clock $name]} {
          dict lappend groups [list $clock $group] $name
        }
      }
    }
  }

  # Measure each group with the derate of the constraints, then without it
  set results [open $result_file w]
  foreach derate {derated plain} {
    if {$derate eq "plain"} {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    dict for {key names} $groups {
      lassign $key clock group
      set early {}
      set late {}
      set middle {}
      set unclocked 0
      foreach name $names {
        set pin [get_pins $name]
        set minimum [get_property $pin arrival_min_rise]
        set maximum [get_property $pin arrival_max_rise]
        if {![string is double -strict $minimum] || ![string is double -strict $maximum]
          || abs($minimum) > 1e9 || abs($maximum) > 1e9} {
          incr unclocked
          continue
        }
        lappend early $minimum
        lappend late $maximum
        lappend middle [expr {($minimum + $maximum) / 2.0}]
      }
      set count [llength $middle]
      if {$count} {
        set row [list $clock $group $derate $count $unclocked [tcl::mathfunc::min {*}$early] \
          [expr {[tcl::mathop::+ {*}$middle] / $count}] [tcl::mathfunc::max {*}$late]]
      } else {
        set row [list $clock $group $derate 0 $unclocked 0 0 0]
      }
      puts $results $row
      puts [format "top_clock_latency: %s %-4s %-15s %-7s %6d pins, %7.1f / %7.1f / %7.1f ps, %d without arrival" \
        $corner {*}[lrange $row 0 3] {*}[lrange $row 5 7] $unclocked]
    }
  }
  close $results
}

if {[catch measure_latency message]} {
  puts "top_clock_latency: FAIL, $message"
  puts $::errorInfo
  exit 1
}
