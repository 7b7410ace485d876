# Top constraints, all modes

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Double the derate of the event memory, whose only view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port electricals
set_load 10 [all_outputs]
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival pclk]

# Element lanes and trigger, receiver across the die. The port budgets of
# this and the next two groups are the statement of work's limits (Targets).
set_input_delay {*}$core -max 500 [get_ports {lane_data* lane_frame lane_valid trig}]
set_input_delay {*}$core -min 0 [get_ports {lane_data* lane_frame lane_valid trig}]

# Sum lanes, serializer adjacent
set_output_delay {*}$core -max 400 [get_ports {sum_data* sum_frame sum_valid}]
set_output_delay {*}$core -min 0 [get_ports {sum_data* sum_frame sum_valid}]

# APB4 port
set_input_delay {*}$port -max 4000 [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set_input_delay {*}$port -min 0 [get_ports {psel penable pwrite paddr* pwdata* pstrb* pprot*}]
set_output_delay {*}$port -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$port -min 0 [get_ports {prdata* pready pslverr}]

# Resets
# Both resets are asynchronous and reach only the first stages of their
# synchronizers in mission mode (Dinghy-SAF plan, Resets). Bound them to one
# core clock period, so that each stays one short net, and drop their hold
# checks.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# Paths between clk and pclk are the request and acknowledge of the APB
# handshake (Dinghy-SAF plan, Event memory and APB) and the command and
# answer words that they qualify. Each word is written at the edge that
# raises its qualifier and held until the handshake ends, and the other side
# reads it only after the qualifier has passed a two-flop synchronizer. Bound
# every such path to one clk period, the shorter of the two, so that a word
# settles before the earliest read, and drop their hold checks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
