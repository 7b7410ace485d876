# Tile constraints, scan shift

# Clocks
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Leave scan_en free, so that its switches between shift and capture are timed
# at the test clock along with the shift paths

source [file join [file dirname [info script]] saf_tile.sdc]
source [file join [file dirname [info script]] saf_tile_scan.sdc]
