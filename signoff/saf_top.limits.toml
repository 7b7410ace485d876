# Dinghy-SAF top limits
kind = "block"
kit = "asap7"

# Twice the top's own planned 7,000 cells at synthesis
cells = 14000

# 3% per rail in all, 0.3% in the tile and 2.7% in the top
[limits]
ir_drop_pct = 2.7

# Top routes to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken as 3 mW
[power]
macro_mw.fakeram_256x64 = 3.0

# Core clock, 1.0 GHz in mission mode and 100 MHz in scan
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Element lanes, receiver across the die
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.5]
against = "mean"

# Transmit trigger
[[timing.port]]
name = "trig"
modes = ["func"]
input_ns = [0.0, 0.5]
against = "mean"

# Sum lanes, serializer adjacent
[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 0.4]
against = "mean"

# APB4 requests
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

# APB4 responses
[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 64.0

[[goal]]
figure = "bench_sums_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 64.0

# Outline at RTL freeze, 464.51 x 309.69 um around the tile array
[[goal]]
figure = "die_area_um2"
min = 142400.0
max = 143854.0
