# Tile constraints for timing views

# Clocks
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Leave scan_en free, so that the view carries the scan ports' arcs for the
# top's test modes. Leave out the port drivers, which the view writer would
# add to every arc.
set timing_view 1
source [file join [file dirname [info script]] saf_tile.sdc]
source [file join [file dirname [info script]] saf_tile_scan.sdc]
