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

# Bump feed points, written by signoff/bump_sources.py from the top's layout
[power]
sources.VDD = [
  ["M9", 32.080, 25.000],
  ["M9", 26.680, 25.000],
  ["M9", 21.280, 25.000],
  ["M9", 129.280, 25.000],
  ["M9", 123.880, 25.000],
  ["M9", 118.480, 25.000],
  ["M9", 231.880, 25.000],
  ["M9", 226.480, 25.000],
  ["M9", 221.080, 25.000],
  ["M9", 80.680, 75.000],
  ["M9", 75.280, 75.000],
  ["M9", 69.880, 75.000],
  ["M9", 182.740, 75.000],
  ["M9", 177.880, 75.000],
  ["M9", 172.480, 75.000],
  ["M9", 167.440, 75.000],
  ["M9", 280.480, 75.000],
  ["M9", 275.080, 75.000],
  ["M9", 269.680, 75.000],
  ["M9", 32.080, 125.000],
  ["M9", 26.680, 125.000],
  ["M9", 21.280, 125.000],
  ["M9", 129.280, 125.000],
  ["M9", 123.880, 125.000],
  ["M9", 118.480, 125.000],
  ["M9", 231.880, 125.000],
  ["M9", 226.480, 125.000],
  ["M9", 221.080, 125.000],
  ["M9", 80.680, 175.000],
  ["M9", 75.280, 175.000],
  ["M9", 69.880, 175.000],
  ["M9", 182.740, 175.000],
  ["M9", 177.880, 175.000],
  ["M9", 172.480, 175.000],
  ["M9", 167.440, 175.000],
  ["M9", 280.480, 175.000],
  ["M9", 275.080, 175.000],
  ["M9", 269.680, 175.000],
  ["M9", 32.080, 225.000],
  ["M9", 26.680, 225.000],
  ["M9", 21.280, 225.000],
  ["M9", 129.280, 225.000],
  ["M9", 123.880, 225.000],
  ["M9", 118.480, 225.000],
  ["M9", 231.880, 225.000],
  ["M9", 226.480, 225.000],
  ["M9", 221.080, 225.000],
  ["M9", 80.680, 272.550],
  ["M9", 75.280, 272.550],
  ["M9", 69.880, 272.550],
  ["M9", 182.740, 272.550],
  ["M9", 177.880, 272.550],
  ["M9", 172.480, 272.550],
  ["M9", 167.440, 272.550],
  ["M9", 280.480, 272.550],
  ["M9", 275.080, 272.550],
  ["M9", 269.680, 272.550],
]
sources.VSS = [
  ["M9", 78.680, 25.000],
  ["M9", 73.280, 25.000],
  ["M9", 67.880, 25.000],
  ["M9", 181.280, 25.000],
  ["M9", 175.880, 25.000],
  ["M9", 170.480, 25.000],
  ["M9", 278.480, 25.000],
  ["M9", 273.080, 25.000],
  ["M9", 267.740, 25.000],
  ["M9", 30.080, 75.000],
  ["M9", 24.680, 75.000],
  ["M9", 19.280, 75.000],
  ["M9", 132.440, 75.000],
  ["M9", 127.280, 75.000],
  ["M9", 121.880, 75.000],
  ["M9", 117.140, 75.000],
  ["M9", 229.880, 75.000],
  ["M9", 224.480, 75.000],
  ["M9", 219.080, 75.000],
  ["M9", 78.680, 125.000],
  ["M9", 73.280, 125.000],
  ["M9", 67.880, 125.000],
  ["M9", 181.280, 125.000],
  ["M9", 175.880, 125.000],
  ["M9", 170.480, 125.000],
  ["M9", 278.480, 125.000],
  ["M9", 273.080, 125.000],
  ["M9", 267.740, 125.000],
  ["M9", 30.080, 175.000],
  ["M9", 24.680, 175.000],
  ["M9", 19.280, 175.000],
  ["M9", 132.440, 175.000],
  ["M9", 127.280, 175.000],
  ["M9", 121.880, 175.000],
  ["M9", 117.140, 175.000],
  ["M9", 229.880, 175.000],
  ["M9", 224.480, 175.000],
  ["M9", 219.080, 175.000],
  ["M9", 78.680, 225.000],
  ["M9", 73.280, 225.000],
  ["M9", 67.880, 225.000],
  ["M9", 181.280, 225.000],
  ["M9", 175.880, 225.000],
  ["M9", 170.480, 225.000],
  ["M9", 278.480, 225.000],
  ["M9", 273.080, 225.000],
  ["M9", 267.740, 225.000],
  ["M9", 30.080, 272.550],
  ["M9", 24.680, 272.550],
  ["M9", 19.280, 272.550],
  ["M9", 132.440, 272.550],
  ["M9", 127.280, 272.550],
  ["M9", 121.880, 272.550],
  ["M9", 117.140, 272.550],
  ["M9", 229.880, 272.550],
  ["M9", 224.480, 272.550],
  ["M9", 219.080, 272.550],
]
