# Firn-DDM top sign-off

include = "signoff/firn_ddm.limits.toml"
design = "designs/firn_ddm.json"
patience = 4

# Folder of the partition's views, which an early run can point elsewhere with -D
[vars]
partition_views = "build/dematch_partition"

[files]
synth = "build/firn_ddm/1_synth.v"
odb = "build/firn_ddm/6_final.odb"
gds = "build/firn_ddm/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/firn_ddm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firn_ddm.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/firn_ddm.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/firn_ddm.bist.sdc"]

# The ring registers run on test_clk in every mode
[[timing.clock]]
name = ["test_clk"]
modes = ["func", "capture", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Port budgets that the limits leave open, derived in doc/constraints.rst
[[timing.port]]
name = ["bist_done", "bist_fail"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Hardened partition
[[macro]]
name = "dematch_partition"
lef = "$partition_views/dematch_partition.lef"
gds = "$partition_views/6_final.gds"
lib = { slow = "$partition_views/dematch_partition_SS.lib", typical = "$partition_views/dematch_partition_TT.lib", fast = "$partition_views/dematch_partition_FF.lib" }

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset passes two registers on clk before it reaches any logic"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift", "capture", "bist"]
reason = "in the test modes the same two registers take rst_n on group 0's clock, which is a shift phase in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin, taken through two registers on clk before its edge is detected"

[[crossing]]
scheme = "synchroniser"
from = ["test_rst_n", "test_shift"]
reason = "outside pins, each taken through two registers on test_clk before the shift ring uses it"

# Scan is stitched after placement
[[inserted]]
ports = ["scan_in", "scan_out"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched by location after placement, and the scan ports are tied off until then"

# Fixed latency L from doc/interface.rst, measured by the workload run on every record
[[goal]]
figure = "bench_latency_cycles"
min = 550
max = 550

# Bump feed points, written by signoff/bump_sources.py from the top's layout
[power]
sources.VDD = [
  ["M9", 15.880, 14.050],
  ["M9", 10.480, 14.050],
  ["M9", 5.080, 14.050],
  ["M9", 118.084, 14.050],
  ["M9", 113.080, 14.050],
  ["M9", 107.680, 14.050],
  ["M9", 102.784, 14.050],
  ["M9", 215.680, 14.050],
  ["M9", 210.280, 14.050],
  ["M9", 204.880, 14.050],
  ["M9", 317.984, 14.050],
  ["M9", 312.880, 14.050],
  ["M9", 307.480, 14.050],
  ["M9", 302.684, 14.050],
  ["M9", 64.480, 64.050],
  ["M9", 59.080, 64.050],
  ["M9", 53.680, 64.050],
  ["M9", 167.080, 64.050],
  ["M9", 161.680, 64.050],
  ["M9", 156.280, 64.050],
  ["M9", 264.280, 64.050],
  ["M9", 258.880, 64.050],
  ["M9", 253.480, 64.050],
  ["M9", 15.880, 114.050],
  ["M9", 10.480, 114.050],
  ["M9", 5.080, 114.050],
  ["M9", 118.084, 114.050],
  ["M9", 113.080, 114.050],
  ["M9", 107.680, 114.050],
  ["M9", 102.784, 114.050],
  ["M9", 215.680, 114.050],
  ["M9", 210.280, 114.050],
  ["M9", 204.880, 114.050],
  ["M9", 317.984, 114.050],
  ["M9", 312.880, 114.050],
  ["M9", 307.480, 114.050],
  ["M9", 302.684, 114.050],
  ["M9", 64.480, 164.050],
  ["M9", 59.080, 164.050],
  ["M9", 53.680, 164.050],
  ["M9", 167.080, 164.050],
  ["M9", 161.680, 164.050],
  ["M9", 156.280, 164.050],
  ["M9", 264.280, 164.050],
  ["M9", 258.880, 164.050],
  ["M9", 253.480, 164.050],
  ["M9", 15.880, 214.050],
  ["M9", 10.480, 214.050],
  ["M9", 5.080, 214.050],
  ["M9", 118.084, 214.050],
  ["M9", 113.080, 214.050],
  ["M9", 107.680, 214.050],
  ["M9", 102.784, 214.050],
  ["M9", 215.680, 214.050],
  ["M9", 210.280, 214.050],
  ["M9", 204.880, 214.050],
  ["M9", 317.984, 214.050],
  ["M9", 312.880, 214.050],
  ["M9", 307.480, 214.050],
  ["M9", 302.684, 214.050],
  ["M9", 64.480, 264.050],
  ["M9", 59.080, 264.050],
  ["M9", 53.680, 264.050],
  ["M9", 167.080, 264.050],
  ["M9", 161.680, 264.050],
  ["M9", 156.280, 264.050],
  ["M9", 264.280, 264.050],
  ["M9", 258.880, 264.050],
  ["M9", 253.480, 264.050],
]
sources.VSS = [
  ["M9", 67.784, 14.050],
  ["M9", 62.480, 14.050],
  ["M9", 57.080, 14.050],
  ["M9", 165.080, 14.050],
  ["M9", 159.680, 14.050],
  ["M9", 154.280, 14.050],
  ["M9", 267.680, 14.050],
  ["M9", 262.280, 14.050],
  ["M9", 256.880, 14.050],
  ["M9", 18.484, 64.050],
  ["M9", 13.880, 64.050],
  ["M9", 8.480, 64.050],
  ["M9", 3.184, 64.050],
  ["M9", 116.480, 64.050],
  ["M9", 111.080, 64.050],
  ["M9", 105.680, 64.050],
  ["M9", 218.384, 64.050],
  ["M9", 213.680, 64.050],
  ["M9", 208.280, 64.050],
  ["M9", 203.084, 64.050],
  ["M9", 316.280, 64.050],
  ["M9", 310.880, 64.050],
  ["M9", 305.480, 64.050],
  ["M9", 67.784, 114.050],
  ["M9", 62.480, 114.050],
  ["M9", 57.080, 114.050],
  ["M9", 165.080, 114.050],
  ["M9", 159.680, 114.050],
  ["M9", 154.280, 114.050],
  ["M9", 267.680, 114.050],
  ["M9", 262.280, 114.050],
  ["M9", 256.880, 114.050],
  ["M9", 18.484, 164.050],
  ["M9", 13.880, 164.050],
  ["M9", 8.480, 164.050],
  ["M9", 3.184, 164.050],
  ["M9", 116.480, 164.050],
  ["M9", 111.080, 164.050],
  ["M9", 105.680, 164.050],
  ["M9", 218.384, 164.050],
  ["M9", 213.680, 164.050],
  ["M9", 208.280, 164.050],
  ["M9", 203.084, 164.050],
  ["M9", 316.280, 164.050],
  ["M9", 310.880, 164.050],
  ["M9", 305.480, 164.050],
  ["M9", 67.784, 214.050],
  ["M9", 62.480, 214.050],
  ["M9", 57.080, 214.050],
  ["M9", 165.080, 214.050],
  ["M9", 159.680, 214.050],
  ["M9", 154.280, 214.050],
  ["M9", 267.680, 214.050],
  ["M9", 262.280, 214.050],
  ["M9", 256.880, 214.050],
  ["M9", 18.484, 264.050],
  ["M9", 13.880, 264.050],
  ["M9", 8.480, 264.050],
  ["M9", 3.184, 264.050],
  ["M9", 116.480, 264.050],
  ["M9", 111.080, 264.050],
  ["M9", 105.680, 264.050],
  ["M9", 218.384, 264.050],
  ["M9", 213.680, 264.050],
  ["M9", 208.280, 264.050],
  ["M9", 203.084, 264.050],
  ["M9", 316.280, 264.050],
  ["M9", 310.880, 264.050],
  ["M9", 305.480, 264.050],
]
