# Limits of the Firn-DDM slice

kind = "block"
kit = "asap7"

# Ceiling: twice the top level's own estimate of 16,000 cells
cells = 32000

# Top share of the slice's static drop at full-load power
[limits]
ir_drop_pct = 2.0

# Signals up to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power at full load, over the bench's full-rate window, with the SRAM
# power estimate of every access cycle counted
[power]
corner = "SS"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
macro_mw.fakeram_256x64 = 2.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Test clock
[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Shift phases of the five groups
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3", "shift_clk4"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Label input from the FEC decoder
[[timing.port]]
name = ["in_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.65]

# Data output
[[timing.port]]
name = ["out_*"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.5]

# Scan pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput at the full input rate
[[goal]]
figure = "bench_amplitudes_per_cycle"
min = 16.0

# End-to-end latency, fixed and at most 600 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 600

# Outline from four partitions at 54% utilization, channels of at most
# 10 um and the 45 um spine that the sign SRAMs set, rounded up
[[goal]]
figure = "die_area_um2"
max = 90000
