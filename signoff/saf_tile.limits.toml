# Dinghy-SAF tile limits
kind = "block"
kit = "asap7"

# Twice the planned 9,300 cells of one tile at synthesis
cells = 18600

# 3% per rail in all, 0.3% in the tile and 2.7% in the top
[limits]
ir_drop_pct = 0.3

# Tiles route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze, 80.19 x 53.46 um for 56% utilization
[[goal]]
figure = "die_area_um2"
min = 4244.0
max = 4287.0
