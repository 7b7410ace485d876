# Port slack report: the worst setup and hold slack of each port group of
# the top, timed flat over the routed tiles in the func mode at one corner.
# A report, not a check: it gives no verdict, and stops on a missing input,
# a missing library or a group with no timed path.
# Inputs from the environment: PORT_CORNER (SS or FF), PORT_TOP_NETLIST,
# PORT_TOP_SPEF, PORT_TILE_NETLIST, PORT_TILE_SPEF, PORT_SDC, PORT_REPORT.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_slack: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc report_ports {} {
  set corner [setting PORT_CORNER]
  foreach name {PORT_TOP_NETLIST PORT_TOP_SPEF PORT_TILE_NETLIST PORT_TILE_SPEF PORT_SDC} {
    if {![file isfile [setting $name]]} {
      puts "port_slack: FAIL, missing input [setting $name]"
      exit 1
    }
  }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        puts "port_slack: FAIL, no $group $vt library at corner $corner"
        exit 1
      }
      read_liberty [lindex $matches 0]
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog [setting PORT_TILE_NETLIST]
  read_verilog [setting PORT_TOP_NETLIST]
  link_design saf_top
  read_spef [setting PORT_TOP_SPEF]
  foreach tile [get_cells -filter "ref_name == saf_tile" *] {
    read_spef -path [get_full_name $tile] [setting PORT_TILE_SPEF]
  }
  set ::clock_tree_built 1
  read_sdc [setting PORT_SDC]
  set_propagated_clock [all_clocks]

  set report [open [setting PORT_REPORT] w]
  puts $report "Port slack of saf_top over saf_tile, func mode, corner $corner, in ps"
  puts $report [format "%-10s %10s %10s" group setup hold]
  foreach {label direction ports} {
    lanes in {lane_data* lane_frame lane_valid trig}
    sums out {sum_data* sum_frame sum_valid}
    apb_in in {psel penable pwrite paddr* pwdata* pstrb*}
    apb_out out {prdata* pready pslverr}
  } {
    set row [list $label]
    foreach delay {max min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -from [get_ports $ports] -path_delay $delay]
      } else {
        set paths [find_timing_paths -to [get_ports $ports] -path_delay $delay]
      }
      if {![llength $paths]} {
        puts "port_slack: FAIL, no $delay path of $label"
        exit 1
      }
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $report [format "%-10s %10s %10s" {*}$row]
    puts "port_slack: $corner [format "%-10s setup %s ps, hold %s ps" {*}$row]"
  }
  close $report
}

if {[catch report_ports message]} {
  puts "port_slack: FAIL, $message"
  exit 1
}
