# Hand-off readback, compared paths

# Time one lane input, one sum output and the APB port from the ports, as
# the timing view's arcs count them: the clock and the data enter with no
# driver and no delay, outputs drive the constraints' 10 fF, and no
# uncertainty is set. test_mode is held low as in the view's constraints.
proc measure_arcs {} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_case_analysis 0 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  set_load 10 [get_ports {sum_data[0] prdata[0]}]
  set_input_delay 0 -clock clk [get_ports {lane_data[0]}]
  set_input_delay 0 -clock pclk [get_ports {pwdata[0]}]
  set_output_delay 0 -clock clk [get_ports {sum_data[0]}]
  set_output_delay 0 -clock pclk [get_ports {prdata[0]}]

  # Apply the constraints' on-chip derate, which the view's arcs carry
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05

  set figures {}
  foreach {name direction port period} {
    lane_data[0] in lane_data[0] 1000
    sum_data[0] out sum_data[0] 1000
    pwdata[0] in pwdata[0] 10000
    prdata[0] out prdata[0] 10000
  } {
    foreach delay {max min} {
      set side [expr {$direction eq "in" ? "-from" : "-to"}]
      set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
      if {![llength $paths]} {
        error "no $delay path [expr {$direction eq "in" ? "from" : "to"}] $port"
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$direction eq "in"} {
        if {$delay eq "max"} {
          lappend figures "$name setup" [expr {$period - $slack}]
        } else {
          lappend figures "$name hold" [expr {-$slack}]
        }
      } else {
        if {$delay eq "max"} {
          lappend figures "$name clock_to_output_max" [expr {$period - $slack}]
        } else {
          lappend figures "$name clock_to_output_min" $slack
        }
      }
    }
  }
  return $figures
}
