# Dinghy-SAF top sign-off
include = ["signoff/saf_top.limits.toml", "signoff/saf_top_power.toml"]
design = "designs/saf_top.json"

# The tile's whole sign-off run, which the levels check reads
[vars]
tile_report = "build/tile/signoff-full/report.json"

[files]
synth = "build/synth/saf_top/synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

# Release 1.1's ports, pins and outline, as make top-start writes them from
# the committed pin table
[frozen]
start = "build/top/0_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.0 keeps the ports, pins, pin order and outline of release 1.1, so that the chip's floorplan takes it without change."

# Modes, mission first
[[mode]]
name = "func"
sdc = ["constraints/saf_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/saf_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saf_top_shift.sdc"]

# Port drivers and loads, and the scan ports' budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]

# Functional ports in the test modes, at their mission-mode budgets
[[timing.port]]
name = ["lane_*", "trig"]
modes = ["capture", "shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "sum_*"
modes = ["capture", "shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["capture", "shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["capture", "shift"]
output_ns = [0.0, 4.0]

# Activity of the sustained workload
# The workload run spends 86.9 us loading the event memory over APB with the
# link stalled. Take the activity from its measured window alone, the 2,560
# cycles in which every lane is valid, as the tile's sign-off does. The run
# prints the window's ends as figures.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Event memory
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Hardened tile, with the views of its routed layout
[[macro]]
name = "saf_tile"
lef = "build/tile/views/saf_tile.lef"
gds = "build/tile/7_final.gds"
report = "$tile_report"
lib = { slow = "build/tile/views/saf_tile_ss.lib", typical = "build/tile/views/saf_tile_tt.lib", fast = "build/tile/views/saf_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flip-flops and stitches the chains after the first placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset reaches the registers of a clock only through that clock's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while it pulses the clocks"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "request, a level that the pclk side holds until the answer, into the clk side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_target.acknowledge", "u_target.busy"]
reason = "acknowledge and busy, levels of the clk side's handshake state, into the pclk side's two-flop synchronizers"

# Words that the handshake qualifies
[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_write_data", "u_bridge.request_strobes"]
reason = "the command is written at the edge at which request rises and held until the answer, and the clk side takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_target.response_error", "u_target.response_read_data"]
reason = "the answer is written at the edge at which acknowledge rises and held while it is high, and the pclk side takes it only after the synchronized acknowledge"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "the APB port ignores address bits 1 and 0 and the protection type, as the interface specification states"

# Release 2.0 goals
[[goal]]
figure = "power_mw"
max = 170

# SRAM clock gates held shut and held open
[[fault]]
patch = "tests/faults/sram_gate_enable_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_gate_enable_high.patch"
fails = "bench"

# Trigger decision and UNALIGNED broken in the sequencer, each caught by the
# bench, since the mutant draw falls on none of these lines
[[fault]]
patch = "tests/faults/sequencer_accept_without_locked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sequencer_refuse_without_locked.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sequencer_unaligned_clear_first.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sequencer_unaligned_unread.patch"
fails = "bench"
