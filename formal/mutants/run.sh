#!/usr/bin/env bash
# Partition mutant proofs
# Usage: formal/mutants/run.sh [BUILD_DIR]   (JOBS=4 tasks at a time, TIMEOUT=600 s a task)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

# Check the tools
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutant proofs: $tool not found"
    exit 1
  fi
done
echo "mutant proofs: $(yosys -V | cut -d' ' -f1-2), SBY $(sby --version | cut -d' ' -f2)"

# Copy the RTL and the proof files
build=${1:-${BUILD:-build/formal/mutants}}
mkdir -p "$build"
build=$(cd "$build" && pwd)
if [ "$build" = "$root" ]; then
  echo "mutant proofs: the build folder must not be the repository"
  exit 1
fi
rm -rf "$build/rtl" "$build/logs" "$build/results"
mkdir -p "$build/logs" "$build/results"
# Copy with -L, so that an rtl/ reached through a link is copied and never edited in place
cp -rL "$root/rtl" "$build/rtl"
cp "$here"/*.svh "$here"/*.sby "$here"/*.ys "$here/formal_top.sv" "$here/boxes.v" "$build"/
cd "$build"

# Include the properties at the end of each module
for unit in engine partition scheduler; do
  file=rtl/partition/dematch_$unit.sv
  if [ "$file" -ef "$root/$file" ]; then
    echo "mutant proofs: $build/$file is the repository's own file"
    exit 1
  fi
  if [ "$(grep -c '^endmodule' "$file")" != 1 ]; then
    echo "mutant proofs: $file does not end in exactly one endmodule"
    exit 1
  fi
  sed -i "/^endmodule/i \`include \"props_$unit.svh\"\n" "$file"
done

# Write the collar of mutant 12 (bit 4 inverted) and of its control (bit 6)
for mutant in m12:10 b6:40; do
  name=${mutant%:*}
  sed -e "s/^module bist_collar #/module bist_collar_$name #/" -e "s/{1'b0, bist_addr} </{1'b0, bist_addr ^ 8'h${mutant#*:}} </" \
    rtl/sram/bist_collar.sv > "bist_collar_$name.sv"
  if [ "$(diff rtl/sram/bist_collar.sv "bist_collar_$name.sv" | grep -c '^>')" != 2 ]; then
    echo "mutant proofs: the collar of $name does not differ in exactly two lines"
    exit 1
  fi
done

limit=${TIMEOUT:-600}

# Record one result and report it
report() {
  local name=$1 expect=$2 result=$3 seconds=$4 note=""
  if [ "$result" != "$expect" ]; then
    note=", NOT AS EXPECTED, see $build/logs/$name.log"
  fi
  echo "$result $seconds" > "results/$name"
  printf 'mutant proofs: %-24s %-7s (expected %s) %4d s%s\n' "$name" "$result" "$expect" "$seconds" "$note"
}

# Run one SBY task
prove() {
  local name=$1 expect=$2 file=$3 task=$4 begin=$SECONDS status=0 result
  timeout -k 30 "$limit" sby -f -d "$name" "$file" "$task" > "logs/$name.log" 2>&1 || status=$?
  if [ "$status" = 124 ]; then
    result=TIMEOUT
  else
    result=$(cut -d' ' -f1 "$name/status" 2> /dev/null) || result=ERROR
  fi
  report "$name" "$expect" "${result:-ERROR}" $((SECONDS - begin))
}

# Run one Yosys equivalence check
equiv() {
  local name=$1 expect=$2 begin=$SECONDS status=0 result=ERROR
  timeout -k 30 "$limit" yosys -q -l "logs/$name.log" -s "$name.ys" > /dev/null 2>&1 || status=$?
  if [ "$status" = 124 ]; then
    result=TIMEOUT
  elif [ "$status" = 0 ] && grep -q 'Equivalence successfully proven' "logs/$name.log"; then
    result=PASS
  elif grep -q "unproven \$equiv cells in 'equiv_status -assert'" "logs/$name.log"; then
    result=FAIL
  fi
  report "$name" "$expect" "$result" $((SECONDS - begin))
}

parallel=${JOBS:-4}
running=0
names=()
declare -A expected

# Start a task once a slot is free
launch() {
  if [ "$running" -ge "$parallel" ]; then
    wait -n || true
    running=$((running - 1))
  fi
  names+=("$2")
  expected[$2]=$3
  "$@" &
  running=$((running + 1))
}

echo "mutant proofs: running in $build, $parallel at a time, $limit s limit a task"

# Start the proofs, the negative controls and the check of mutant 12
for task in engine cm0 cm1 cm2 cm3 stage3 tp0 tp1 tp2 tp3 fetch; do
  launch prove "marks_$task" PASS marks.sby "$task"
done
for task in engine_bad fetch_bad tail_bad_bmc tail_bad_pdr; do
  launch prove "marks_bad_$task" FAIL marks_bad.sby "$task"
done
launch equiv m12 PASS
launch equiv b6 FAIL
wait

# Compare every result with its expectation
misses=0
for name in "${names[@]}"; do
  result=MISSING
  if [ -s "results/$name" ]; then
    read -r result _ < "results/$name"
  fi
  if [ "$result" != "${expected[$name]}" ]; then
    misses=$((misses + 1))
  fi
done
elapsed=$((SECONDS - start))
echo "mutant proofs: $((${#names[@]} - misses)) of ${#names[@]} tasks as expected, $((elapsed / 60)) min $((elapsed % 60)) s"
if [ "$misses" != 0 ]; then
  echo "mutant proofs: FAIL"
  exit 1
fi
echo "mutant proofs: PASS"
