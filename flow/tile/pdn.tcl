# Tile power grid

source $::env(FLOW_DIR)/tile/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $build_dir/1_floorplan.odb

# Connect every cell to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 under the cell rows, straps on M5 and M6
# The rails carry most of the static drop, so the M5 straps run every 2.7 um
# (ten rows) and no rail point is more than 1.35 um from a via stack. At a
# 5.4 um pitch a first placement already read 0.26% of the 0.3% budget.
# Supply pins are the M6 straps, which the top joins from M7.
define_pdn_grid -name tile -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.128 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check both nets
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
puts "pdn: wrote $build_dir/2_pdn.odb"
