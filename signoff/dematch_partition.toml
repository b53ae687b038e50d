# Dematcher partition sign-off

include = "signoff/dematch_partition.limits.toml"
design = "designs/dematch_partition.json"

[files]
synth = "build/dematch_partition/1_synth.v"
odb = "build/dematch_partition/6_final.odb"
gds = "build/dematch_partition/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dematch_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dematch_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dematch_partition.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dematch_partition.bist.sdc"]

# Register files
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# Port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["rst_n", "blk_*", "cfg_*", "res_req", "bist_mode", "bist_we", "bist_re", "bist_addr", "bist_data"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_valid", "res_data", "res_k", "res_misfit", "bist_fail"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched after placement
[[inserted]]
ports = ["scan_in", "scan_out"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched by location after placement, and the scan ports are tied off until then"
