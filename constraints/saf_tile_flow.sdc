# Tile constraints for placement and repair

# Clocks
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Leave scan_en free, so that repair also fixes hold on the shift paths
source [file join [file dirname [info script]] saf_tile.sdc]
source [file join [file dirname [info script]] saf_tile_scan.sdc]
