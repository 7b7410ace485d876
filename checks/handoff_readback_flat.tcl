# Hand-off readback, flat figures at one corner

# Take the inputs from the environment, where the readback's driver sets them
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_readback: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Keep every figure local, because the constraints set global variables of their own
proc time_flat {} {
  set corner [setting READBACK_CORNER]
  set top_netlist [setting READBACK_TOP_NETLIST]
  set tile_netlist [setting READBACK_TILE_NETLIST]
  set top_spef [setting READBACK_TOP_SPEF]
  set tile_spef [setting READBACK_TILE_SPEF]
  set constraints [setting READBACK_CONSTRAINTS]
  set result_file [setting READBACK_RESULT]
  foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $constraints] {
    if {![file isfile $file]} {
      puts "handoff_readback: FAIL, missing input $file"
      exit 1
    }
  }

  # Read the cell libraries of the corner
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set matches [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $matches]} {
        puts "handoff_readback: FAIL, no $group $vt library at corner $corner"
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
  puts "handoff_readback: flat $corner, [llength $tiles] tiles linked with parasitics"

  # Record the ports
  set results [open $result_file w]
  foreach port [get_ports *] {
    puts $results [list port [get_full_name $port] [get_property $port direction]]
  }

  # Time the compared paths
  source $constraints
  foreach {name value} [measure_arcs] {
    puts $results [list arc $name $value]
    puts [format "handoff_readback: flat %s %s %.2f ps" $corner $name $value]
  }
  close $results
}

if {[catch time_flat message]} {
  puts "handoff_readback: FAIL, $message"
  puts $::errorInfo
  exit 1
}
