# Tile placement

source $::env(FLOW_DIR)/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/3_pins.odb
source $::env(FLOW_DIR)/common/platform.tcl
read_sdc $::env(TILE_SDC)
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set cells_before [llength [get_cells -filter {ref_name !~ TAPCELL*}]]

# Place for timing
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
puts "place: global placement done"
report_worst_slack -max

# Stitch the scan chains by location
source $::env(FLOW_DIR)/common/scan_stitch.tcl
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set flops {}
foreach cell [get_cells -filter {ref_name =~ SDF*}] {
  lappend flops [sta::sta_to_db_inst $cell]
}
stitch_scan_chains $flops $scan_inputs $scan_outputs

# Add the spare cells, after the stitch so that their flops stay off the chains
source $::env(FLOW_DIR)/common/spare_cells.tcl
set spare_sites [find_spare_sites $spare_clusters $spare_cells $spare_tie_cell $spare_cluster_rows $spare_clearance]
add_spare_cells $spare_sites $spare_cells $spare_tie_cell $spare_cluster_rows clk $build_dir/reports/spare_cells.rpt

# Buffer every port, as sign-off asks of each port that switches
buffer_ports -inputs -outputs

# Buffer the inputs that the port buffering passed over. With the budgets
# taken from the top as built, it leaves out some lane and settings ports
# whose arrival is late, and the delay cells below need one buffer a port.
set block [ord::get_db_block]
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
    set port_buffer_master [[[lindex $loads 0] getInst] getMaster]
    break
  }
}
if {$port_buffer_master eq ""} {
  error "place: no input port buffer found to copy"
}
set late_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads] || ([llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]])} {
    continue
  }
  insert_buffer -buffer_cell [$port_buffer_master getName] -net [[$bterm getNet] getName] \
    -buffer_name "input_[string map {[ _ ] ""} [$bterm getName]]"
  incr late_buffers
}
puts "place: $late_buffers input ports buffered after the port buffering"

# Put one delay cell behind the buffer of each port whose first registers
# need hold time at FF, so that the whole fan-out shares it, where hold
# repair would put a buffer in front of each register (run hold-2)
set port_delays 0
foreach {pattern master_name} $port_delay_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "place: no cell $master_name for the delay of $pattern"
  }
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set buffers [lmap iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
    if {[llength $buffers] != 1} {
      error "place: [$bterm getName] drives [llength $buffers] cells, not its one port buffer"
    }
    set buffer [lindex $buffers 0]
    set net [[$buffer findITerm Y] getNet]
    set name [string map {[ _ ] ""} [$bterm getName]]
    set delay [odb::dbInst_create $block $master "hold_port_$name"]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "${name}_delayed"]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $delayed
      }
    }
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    incr port_delays
  }
}
global_connect
puts "place: $port_delays delay cells behind the input port buffers"

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells, and stop on any left open
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "place: $open_supplies supply pins unconnected"
}

# Summarize
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
set cells_after [llength [get_cells -filter {ref_name !~ TAPCELL* && name !~ spare_*}]]
set spare_count [llength [get_cells -quiet spare_*]]
puts "place: $cells_before cells before placement, $cells_after after, taps and spare cells not counted"
puts "place: $spare_count spare cells"

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
puts "place: wrote $build_dir/4_place.odb, 4_place.def and 4_place.v"
