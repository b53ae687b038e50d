# Limits of the dematcher partition (one of four copies in the slice)

kind = "block"
kit = "asap7"

# Ceiling: twice the partition's own estimate of 24,000 cells
cells = 48000

# Partition share of the slice's static drop at full-load power
[limits]
ir_drop_pct = 0.4

# Partition routing on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power at full load, over the bench's full-rate window, with the SRAM
# power estimate of every access cycle counted
[power]
corner = "SS"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Shift phase of this partition's group
[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 54% utilization: 8,118 um2 of cells and taps and 617 um2 of
# register files at the frozen RTL, a 1.08 um core margin, rounded up
[[goal]]
figure = "die_area_um2"
max = 16800
