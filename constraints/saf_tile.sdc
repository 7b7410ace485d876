# Tile constraints, all modes

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port electricals
set_load 5 [all_outputs]
if {![info exists timing_view]} {
  source [file join [file dirname [info script]] saf_tile_drivers.sdc]
}

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets, derived from the routed top's arrivals and written by make
# derive-budgets (Dinghy-SAF plan, Budgets across the boundary)
source [file join [file dirname [info script]] saf_tile_budgets.sdc]
