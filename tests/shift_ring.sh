#!/usr/bin/env bash
# Shift clock ring check
# Usage: tests/shift_ring.sh [RING_SOURCE]
set -euo pipefail
cd "$(dirname "$0")/.."

ring=${1:-rtl/top/shift_ring.sv}
name=$(basename "$ring" .sv)
out=build/shift_ring/$name
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Build the ring and its clock multiplexers with the kit's cell models
echo "shift ring: building $ring"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-SPECIFYIGN -Wno-style \
  -Mdir "$out/obj" tests/shift_ring_tb.sv rtl/top/test_clocking.sv "$ring" rtl/common/sync_2ff.sv \
  rtl/common/clock_mux.sv rtl/common/clock_buf.sv \
  -v "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --top-module shift_ring_tb > "$out/build.log" 2>&1

# Run three seeds of random shift bursts
status=0
for seed in 1 2 3; do
  echo "shift ring: seed $seed"
  "$out/obj/Vshift_ring_tb" +seed=$seed > "$out/seed$seed.log" 2>&1 || true
  grep -v '^- ' "$out/seed$seed.log" | tail -3
  grep -v "^- " "$out/seed$seed.log" | tail -1 | grep -q "^BENCH PASS" || status=1
done
exit $status
