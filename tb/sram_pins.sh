#!/usr/bin/env bash
# SRAM pin checks of the top-level testbench
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
root=${SRAM_PINS_OUT:-build/sram_pins}
out=$root/${2:-main}

fail() {
  echo "sram pins: $*"
  echo "SRAM PINS FAIL"
  exit 1
}

# Break a copy of the RTL in one place and expect the check to fail on it
demo() {
  local name=$1 file=$2 change=$3 word=$4
  local copy=$root/demo-$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  sed -i "$change" "$copy/$file"
  cmp -s "$file" "$copy/$file" && fail "demo $name: the change did not apply to $file"
  echo "sram pins: demo $name, $(diff "$file" "$copy/$file" | grep '^>' | sed 's/^> *//')"
  if "$0" "$copy/rtl" "demo-$name/check" > "$copy/check.log" 2>&1; then
    fail "demo $name: the check passed on the broken copy, see $copy/check.log"
  fi
  grep -q "^$word" "$copy/check.log" || fail "demo $name: the check failed without $word, see $copy/check.log"
  grep "^$word" "$copy/check.log" | head -1
  echo "sram pins: demo $name failed as expected"
}

if [ "$rtl" = demo ]; then
  demo bist_order rtl/top/firn_ddm.sv "s/bist_addr_q <= bist_addr;/bist_addr_q <= bist_addr ^ 8'd1;/" "SRAM ORDER FAIL"
  demo reserved_bit rtl/top/config_parser.sv "s/payload1_q <= label\[13:0\];/payload1_q <= label[13:0] | 14'h1000;/" "TABLE CONTENTS FAIL"
  echo "SRAM PINS DEMO PASS"
  exit 0
fi

command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=("$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
start=$(date +%s)

# Read the top's file list and take it from the RTL folder
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  designs/firn_ddm.json | sed "s|^rtl/|$rtl/|")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in designs/firn_ddm.json"
for file in "${files[@]}" "${cells[@]}" sim/macros/*.v tb/firn_ddm_tb.sv tb/sram_pin_checks.sv; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Build the testbench with the monitors bound to the SRAM wrappers
echo "sram pins: building the testbench on $rtl"
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$out/obj" --top-module firn_ddm_tb -o bench \
  -v "${cells[0]}" -v "${cells[1]}" sim/macros/*.v "${files[@]}" tb/firn_ddm_tb.sv tb/sram_pin_checks.sv \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after 900 s"
[ $status -eq 0 ] || { grep -m 10 "%Error" "$out/build.log"; fail "verilator failed, see $out/build.log"; }
echo "sram pins: built in $(( $(date +%s) - start )) s"

# Run one test and count the verdicts of the monitors
check_run() {
  local test=$1 orders=$2 log=$out/$1.log
  timeout 300 "$out/obj/bench" +test="$test" +period_ns=1 > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "test $test stopped with status $status, see $log"
  grep -h "FAIL" "$log" | head -5
  grep -q "FAIL" "$log" && fail "test $test failed, see $log"
  grep -q "^BENCH PASS" "$log" || fail "test $test has no BENCH PASS, see $log"
  local order_runs table_passes
  order_runs=$(grep -c "^SRAM ORDER PASS .*: $orders runs" "$log")
  table_passes=$(grep -c "^TABLE CONTENTS PASS" "$log")
  [ "$order_runs" -eq 14 ] || fail "test $test: $order_runs of 14 SRAMs report $orders BIST runs in order, see $log"
  [ "$table_passes" -eq 4 ] || fail "test $test: $table_passes of 4 composition tables match, see $log"
  if [ "$orders" -eq 0 ]; then
    echo "sram pins: test $test, no BIST run, 4 composition tables as written"
  else
    echo "sram pins: test $test, $orders BIST run in March C- order at 14 SRAMs, 4 composition tables as written"
  fi
  grep -m 1 "^TABLE CONTENTS PASS" "$log"
}

check_run bist 1
check_run profiles 0
echo "sram pins: passed in $(( $(date +%s) - start )) s"
echo "SRAM PINS PASS"
