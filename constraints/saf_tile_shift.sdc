# Tile constraints, scan shift

# Clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Hold scan_en high: every flip-flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] saf_tile.sdc]
source [file join [file dirname [info script]] saf_tile_scan.sdc]
