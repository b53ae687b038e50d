`verilator_config

// Dump the nets of the netlist top only
tracing_off -scope "scan_bench.*"
tracing_on -scope "scan_bench.dut.*" -levels 1
tracing_off -scope "scan_bench.dut.u_partition*"
tracing_off -file "*/asap7_tt.v"
tracing_off -file "*/sim/macros/*"

// Keep one copy of the partition code for its four instances
no_inline -module "dematch_partition"
