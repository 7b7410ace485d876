# Top constraints for placement and repair

# Clocks
set clk_period 1000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Hold test_mode low, so that repair does not drive the reset bypass to every
# register at the mission clock. Leave scan_en free, so that repair also
# fixes hold on the shift paths.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] saf_top.sdc]
source [file join [file dirname [info script]] saf_top_scan.sdc]

# The project's flat check over both levels takes the reference of the port
# budgets from every clk register, the tiles' among them, and so launches the
# input ports about 10 ps earlier at FF than the sign-off does, which leaves
# the tiles' registers out. The trigger's first register, with the shortest
# path from its port, took the whole difference (run release-2.0), so the
# flow asks that port for the difference as well.
set_input_delay {*}$core -min -12 [get_ports trig]
