# Tile scan ports

# Scan budgets are a fifth of the clock period, so they are loose at the 100 MHz shift clock
# (Dinghy-SAF plan, Budgets across the boundary)
source /opt/signoff/sdc.tcl
set scan_budget [expr {$clk_period / 5}]
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
