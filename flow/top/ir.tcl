# Top static drop estimate

source $::env(FLOW_DIR)/top/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/3_place.odb
set corner TT
source $::env(FLOW_DIR)/common/platform.tcl
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(TILE_LIB_TT)
read_sdc $::env(TOP_SDC)

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load each tile and SRAM with its budgeted power; the tile's figure stands
# until its own run measures it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    saf_tile { set_pdnsim_inst_power -inst [$inst getName] -power $tile_power }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power $sram_power }
  }
}
report_power

# Feed each supply at its bumps and compare the drop with the top's share
set faults 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc -voltage_file $build_dir/ir_$net.csv
  set channel [open $build_dir/ir_$net.csv]
  gets $channel
  set worst 0.0
  set place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst at ($x, $y)"
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply_voltage}]
  puts [format "ir: %s drops %.2f mV (%.2f%%) at worst, %s; limit %.1f%%" $net [expr {1000 * $worst}] $percent $place $ir_drop_limit]
  if {$percent > $ir_drop_limit} {
    incr faults
  }
}
if {$faults > 0} {
  error "ir: the estimate is over the top's share"
}
