# Tile constraints, mission mode

# Clocks
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Hold scan_en low, as the chip does in mission mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] saf_tile.sdc]
source [file join [file dirname [info script]] saf_tile_scan.sdc]
