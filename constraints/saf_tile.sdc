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

# Minimum delays of the budgets
# Each is the earliest arrival at the group's pins over the sixteen tiles at
# FF, less 10 ps, as the top delivers them (Dinghy-SAF plan, Partition
# budgets). They spare the tile the hold buffers on these ports.

# Link stage in the south margin
set_input_delay {*}$outside -max 300 [get_ports {lane_data* lane_frame swap}]
set_input_delay {*}$outside -min 10 [get_ports {lane_data* lane_frame swap}]

# Advance and reset, from the south margin to the farthest tile row
set_input_delay {*}$outside -max 400 [get_ports {advance rst_n}]
set_input_delay {*}$outside -min 6 [get_ports {advance rst_n}]

# Broadcast trunk
set_input_delay {*}$outside -max 500 [get_ports bcast_in*]
set_input_delay {*}$outside -min 55 [get_ports bcast_in*]
set_output_delay {*}$outside -max 500 [get_ports bcast_out*]
set_output_delay {*}$outside -min 0 [get_ports bcast_out*]

# Settings bus from the east strip
set_input_delay {*}$outside -max 450 [get_ports {cfg_data* cfg_slot* cfg_write}]
set_input_delay {*}$outside -min 20 [get_ports {cfg_data* cfg_slot* cfg_write}]

# Sum output stage in the north margin
set_output_delay {*}$outside -max 500 [get_ports {sum_data* sum_frame sum_valid}]
set_output_delay {*}$outside -min 0 [get_ports {sum_data* sum_frame sum_valid}]
