# Tile constraints, scan capture

# Clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Hold scan_en low: the capture pulse clocks the functional paths at the 100 MHz test clock
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] saf_tile.sdc]
source [file join [file dirname [info script]] saf_tile_scan.sdc]
