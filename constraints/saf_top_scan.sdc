# Top scan ports

# Scan budgets are a fifth of the clock period, so they are loose at the 100 MHz shift clock
# (Dinghy-SAF plan, Scan)
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival pclk]
set core_budget [expr {$clk_period / 5}]
set port_budget [expr {$pclk_period / 5}]

# Tile chains and the top's own core chains
set core_in {scan_en test_mode}
set core_out {}
for {set chain 0} {$chain < 67} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $core_budget [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max $core_budget [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

# APB chain
set_input_delay {*}$port -max $port_budget [get_ports {scan_in[67]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$port -max $port_budget [get_ports {scan_out[67]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[67]}]
