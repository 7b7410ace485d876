# Dinghy-SAF tile sign-off
include = ["signoff/saf_tile.limits.toml", "signoff/saf_tile.ports.toml"]
design = "designs/saf_tile.json"

[files]
synth = "build/synth/saf_tile/synth.v"
def = "build/tile/7_final.def"
gds = "build/tile/7_final.gds"

# Modes, mission first
[[mode]]
name = "func"
sdc = ["constraints/saf_tile_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/saf_tile_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saf_tile_shift.sdc"]

# Port drivers and loads. The budgets' entries are generated beside the
# budget constraints (make derive-budgets), and the scan ports keep a fifth
# of the clock period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_pct = [0, 20]
against = "mean"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
against = "mean"

# Activity of the sustained workload
# The workload run spends 86.9 us loading the event memory over APB with the
# link stalled. Take the activity from its measured window alone, the 2,560
# cycles in which every lane is valid, so that power is that of full traffic.
# The run prints the window's ends as figures.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Event memory, in the bench that tests the tile in place
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flip-flops and stitches the chains after the first placement"

# Release 2.0 goals
[[goal]]
figure = "power_mw"
max = 4.10
