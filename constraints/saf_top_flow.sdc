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
# input ports earlier at FF than the sign-off does, which leaves the tiles'
# registers out: the reference pin's early arrival lay about 15 ps earlier
# (run hold-2), and the lane and trigger registers, whose paths from their
# ports are the shortest, took that in full. The flow asks these ports for
# 18 ps more hold, so that they meet hold in both readings.
set_input_delay {*}$core -min -18 [get_ports {lane_data* lane_frame lane_valid trig}]
