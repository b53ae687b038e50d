#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
tool=tests/scan_shift/scan_chains.py
python=python3

fail() {
  echo "scan shift: $*"
  echo "SCAN FAIL: $level"
  exit 1
}

# Pick the netlist and chain description of the level
case "$level" in
  dematch_partition)
    netlist=${2:-build/dematch_partition/6_final.v}
    chains=${3:-build/dematch_partition/scan_chains.txt}
    default_chains=build/dematch_partition/scan_chains.txt
    define=""
    ;;
  firn_ddm)
    netlist=${2:-build/firn_ddm/6_final.v}
    chains=${3:-build/firn_ddm/scan_chains.txt}
    default_chains=build/firn_ddm/scan_chains.txt
    partition_netlist=${PARTITION_NETLIST:-build/dematch_partition/6_final.v}
    partition_chains=${PARTITION_CHAINS:-build/dematch_partition/scan_chains.txt}
    define=-DSCAN_TOP
    if [ -z "${2:-}" ] && [ ! -f "$netlist" ]; then
      fail "the routed top netlist $netlist does not exist yet, name a netlist (tests/scan_shift/run.sh firn_ddm build/firn_ddm/3_place.v)"
    fi
    ;;
  *)
    echo "usage: tests/scan_shift/run.sh dematch_partition|firn_ddm [NETLIST] [CHAINS]"
    exit 1
    ;;
esac
for file in "$netlist" "$chains" ${partition_netlist:-} ${partition_chains:-}; do
  [ -f "$file" ] || fail "missing $file"
done
for command in yosys verilator timeout; do
  command -v $command > /dev/null || fail "$command is not on PATH"
done

model=build/scan/$level/model
if [ "$chains" -ef "$default_chains" ]; then
  out=build/scan/$level
else
  out=build/scan/$level/$(basename "$chains" .txt)
fi
mkdir -p "$model" "$out"
start=$(date +%s)
echo "scan shift: $level, netlist $netlist, chains $chains"

# Build the cell models from the TT Liberty files of the three flavours
cells=build/scan/cells/asap7_tt.v
mkdir -p "$(dirname "$cells")"
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavour in LVT RVT SLVT; do
  for file in "$liberty"/asap7sc7p5t_{AO,OA,SIMPLE}_${flavour}_TT_nldm_211120.lib.gz \
    "$liberty"/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
    "$liberty"/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; do
    [ -f "$file" ] || fail "missing $file"
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -l "$cells.$$.log" -p "$reads write_verilog -noattr $cells.$$" > /dev/null \
  || fail "yosys could not write the cell models, see $cells.$$.log"
rm -f "$cells.$$.log"

# Add the physical-only cells, which have no Liberty function and no pins
for suffix in L R SL; do
  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_$suffix; endmodule"
  done
done >> "$cells.$$"
cmp -s "$cells.$$" "$cells" && rm "$cells.$$" || mv "$cells.$$" "$cells"

# List the scan flops and write their probes
$python $tool probes "$netlist" "$model" ${partition_netlist:+--partition-netlist "$partition_netlist"} \
  || fail "could not list the scan flops"

# Read the chain description against the netlist
$python $tool data "$chains" "$model/flops.txt" "$out" ${partition_chains:+--partition-chains "$partition_chains"} \
  | tee "$out/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chain description does not match the netlist"

# Rebuild the model only when one of its sources has changed
sources=("$cells" sim/macros/*.v "$netlist" ${partition_netlist:+"$partition_netlist"} tests/scan_shift/scan_bench.sv
  tests/scan_shift/scan_main.cpp)
flags=(--cc --exe --build --timing --trace --trace-underscore -fno-dfg -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
  --top-module scan_bench $define --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
  +incdir+$model -Mdir $model/obj -o scan_bench)
stamp=$( (cat "${sources[@]}" tests/scan_shift/trace.vlt "$model/scan_probes.svh"; echo "${flags[@]}") | sha256sum | cut -c1-16)
if [ -x "$model/obj/scan_bench" ] && [ "$(cat "$model/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "scan shift: model is up to date"
else
  echo "scan shift: building the model with Verilator, this takes a few minutes"
  rm -f "$model/stamp"
  timeout 1500 verilator "${flags[@]}" tests/scan_shift/trace.vlt "${sources[@]}" > "$model/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Verilator timed out after 1500 s, see $model/build.log"
  [ $status -eq 0 ] || fail "Verilator failed, see $model/build.log"
  echo "$stamp" > "$model/stamp"
  echo "scan shift: model built in $(( $(date +%s) - start )) s"
fi

# Run load, capture and unload, with names put back into the misses
echo "scan shift: simulating"
rm -f "$out/shift.vcd"
timeout 600 "$model/obj/scan_bench" +info="$out/chain_info.hex" +map="$out/chain_map.hex" \
  +chains="$(cat "$out/chain_count.txt")" +vcd="$out/shift.vcd" 2>&1 \
  | $python $tool annotate "$model/flops.txt" | grep -v '^- ' | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation timed out after 600 s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q '^SCAN PASS' "$out/run.log" || fail "misses in $out/run.log"
[ -s "$out/shift.vcd" ] || fail "no shift dump in $out/shift.vcd"
echo "scan shift: $level passed in $(( $(date +%s) - start )) s, shift dump in $out/shift.vcd"
