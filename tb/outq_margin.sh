#!/usr/bin/env bash
# Output queue margins of the write arbiter
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-main}
root=${OUTQ_MARGIN_OUT:-build/outq_margin}
out=$root/$mode
copy=$out/rtl

fail() {
  echo "outq margin: $*"
  echo "OUTQ MARGIN FAIL"
  exit 1
}

# Replace one exact piece of text in a file
replace() {
  python3 - "$@" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("%s holds %d copies of the text to replace" % (path, text.count(old)))
open(path, "w").write(text.replace(old, new))
EOF
}

# Give one partition of the copy its own write arbiter, changed by one replacement
extra=()
arbiter_variant() {
  local partition=$1 name=$2 old=$3 new=$4
  local arbiter=$copy/partition/dematch_write_arbiter_$name.sv
  local module=$copy/partition/dematch_partition_$name.sv
  local bind=$out/bind_$name.sv
  cp rtl/partition/dematch_write_arbiter.sv "$arbiter"
  replace "$arbiter" "module dematch_write_arbiter #(" "module dematch_write_arbiter_$name #(" || fail "cannot rename the arbiter for $name"
  replace "$arbiter" "$old" "$new" || fail "the $name change did not apply"
  cp rtl/partition/dematch_partition.sv "$module"
  replace "$module" "module dematch_partition #(" "module dematch_partition_$name #(" || fail "cannot rename the partition for $name"
  replace "$module" "  dematch_write_arbiter #(" "  dematch_write_arbiter_${name} #(" || fail "cannot place the $name arbiter"
  replace "$copy/top/firn_ddm.sv" "dematch_partition u_partition$partition (" "dematch_partition_$name u_partition$partition (" \
    || fail "cannot place the $name partition"
  sed -n '/^bind dematch_partition /,$p' tb/outq_margin.sv | sed "s/^bind dematch_partition /bind dematch_partition_$name /" > "$bind"
  grep -q "^bind dematch_partition_$name " "$bind" || fail "no bind statement in tb/outq_margin.sv"
  extra+=("$arbiter" "$module" "$bind")
  echo "outq margin: u_partition$partition has arbiter $name"
}

# Texts of the arbiter changes
boost_mux="          if (tail_start[e]) begin
            boost_engine <= EW'(e);
"
mutant_99="          if (tail_start[e] ^ (e == 2)) begin
            boost_engine <= EW'(e);
          end
          if (tail_start[e]) begin
"
boost_on="assign boost = (boost_left != '0) && !fifo_empty[boost_engine];"
boost_off="assign boost = 1'b0;"
grant_gate="    if (!tail_any) begin
      if (boost) begin"
grant_held="    if (!tail_any && tail_after == '0) begin
      if (boost) begin"

command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=("$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for file in "${cells[@]}" tb/firn_ddm_tb.sv tb/outq_margin.sv tests/cases/deadline.hex tests/cases/port.hex; do
  [ -f "$file" ] || fail "missing $file"
done
start=$(date +%s)

# Copy the RTL and change the arbiters of single partitions
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$copy"
case $mode in
  main)
    arbiter_variant 1 mutant99 "$boost_mux" "$mutant_99"
    arbiter_variant 2 noboost "$boost_on" "$boost_off"
    ;;
  demo)
    # Hold every grant for four cycles after a tail write, in an arbiter without boost
    arbiter_variant 3 held "$boost_on" "$boost_off
  logic [3:0] tail_after;

  always_ff @(posedge clk) begin
    tail_after <= {tail_after[2:0], tail_any};
  end"
    replace "$copy/partition/dematch_write_arbiter_held.sv" "$grant_gate" "$grant_held" || fail "the grant hold did not apply"
    ;;
  *)
    fail "unknown mode $mode, use main or demo"
    ;;
esac

# Read the top's file list and take it from the copy
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  designs/firn_ddm.json | sed "s|^rtl/|$copy/|")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in designs/firn_ddm.json"

# Build the testbench with the margin probe bound to every partition
echo "outq margin: building the testbench on $copy"
timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --Mdir "$out/obj" --top-module firn_ddm_tb -o bench \
  -v "${cells[0]}" -v "${cells[1]}" sim/macros/*.v "${files[@]}" "${extra[@]}" tb/firn_ddm_tb.sv tb/outq_margin.sv \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after 900 s"
[ $status -eq 0 ] || { grep -m 10 "%Error" "$out/build.log"; fail "verilator failed, see $out/build.log"; }
echo "outq margin: built in $(( $(date +%s) - start )) s"

# Run one test and list the margin of each partition
run() {
  local name=$1
  shift
  local log=$out/$name.log
  timeout 300 "$out/obj/bench" "$@" +period_ns=1 > "$log" 2>&1
  echo $? > "$out/$name.status"
  local probes
  probes=$(grep -c "^OUTQ MARGIN \(PASS\|FAIL\)" "$log")
  [ "$probes" -eq 4 ] || fail "run $name: $probes of 4 partitions report margins, see $log"
  echo "outq margin: run $name, $(grep -m 1 '^BENCH' "$log" || echo 'no verdict')"
  grep "^OUTQ MARGIN" "$log" | sed -E 's/^OUTQ MARGIN (PASS|FAIL) firn_ddm_tb\.dut\.(u_partition[0-3])\.u_outq_margin: /  \2 \1 /'
}

if [ "$mode" = demo ]; then
  run deadline +test=outq_worst +set=deadline +blocks=4096
  log=$out/deadline.log
  [ "$(cat "$out/deadline.status")" -eq 0 ] || fail "demo: the bench stopped with status $(cat "$out/deadline.status"), see $log"
  grep -q "^BENCH FAIL" "$log" || fail "demo: the bench passed the held arbiter, see $log"
  grep -q "^OUTQ MARGIN FAIL firn_ddm_tb.dut.u_partition3.u_outq_margin: .* [1-9][0-9]* late" "$log" \
    || fail "demo: u_partition3 reports no late word, see $log"
  [ "$(grep -c '^OUTQ MARGIN PASS' "$log")" -eq 3 ] || fail "demo: a partition other than u_partition3 failed, see $log"
  mismatches=$(grep -o "MISMATCH block [0-9]* (vector [0-9]*) word [0-9]*" "$log")
  [ -n "$mismatches" ] || fail "demo: the bench failed without a record mismatch, see $log"
  echo "$mismatches" | awk '$3 % 4 != 3 { found = 1 } END { exit found }' \
    || fail "demo: a record of another partition differs, see $log"
  grep -m 2 "MISMATCH" "$log"
  echo "outq margin: the held arbiter misses the deadline in u_partition3 only, as it must"
  echo "OUTQ MARGIN DEMO PASS"
  exit 0
fi

# Run the bench's tests, then the deadline set
mapfile -t tests < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
  designs/firn_ddm.json)
[ ${#tests[@]} -gt 0 ] || fail "no bench runs in designs/firn_ddm.json"
number=0
for test in "${tests[@]}"; do
  number=$((number + 1))
  read -ra arguments <<< "$test"
  run "bench$number" "${arguments[@]}"
done
run deadline +test=outq_worst +set=deadline +blocks=4096

# Every run must pass and keep every engine word ahead of its read
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  [ "$(cat "$status")" -eq 0 ] || fail "run $name stopped with status $(cat "$status")"
  grep -q "^BENCH PASS" "$out/$name.log" || fail "run $name has no BENCH PASS, see $out/$name.log"
  grep -q "^OUTQ MARGIN FAIL" "$out/$name.log" && fail "run $name: a partition broke a margin premise, see $out/$name.log"
done
grep -q "u_partition1.u_outq_margin: [1-9][0-9]* engine words" "$out/deadline.log" || fail "the deadline set wrote no engine word"

# Summarize the smallest margin of each arbiter
low() {
  local partition=$1
  shift
  grep -h "u_partition$partition.u_outq_margin: .* write to read min" "$@" | sed -E 's/.*write to read min ([0-9-]+) cycles.*/\1/' \
    | sort -n | head -1
}
echo "outq margin: smallest write to read margin in cycles, bench runs and deadline set"
for partition in 0 1 2 3; do
  case $partition in
    1) arbiter="mutant 99" ;;
    2) arbiter="no boost" ;;
    *) arbiter="RTL" ;;
  esac
  echo "  u_partition$partition $arbiter: $(low $partition "$out"/bench*.log), $(low $partition "$out/deadline.log")"
done
echo "outq margin: passed in $(( $(date +%s) - start )) s"
echo "OUTQ MARGIN PASS"
