#!/usr/bin/env bash
# Four-state reset check of the RTL
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
replacement=${2:-}

fail() {
  echo "reset check: $*"
  echo "RESET FAIL: $level"
  exit 1
}

case "$level" in
  firn_ddm) bench=tests/reset_check/top_bench.sv top=reset_top_bench ;;
  dematch_partition) bench=tests/reset_check/partition_bench.sv top=reset_partition_bench ;;
  *)
    echo "usage: tests/reset_check/run.sh dematch_partition|firn_ddm [RTL_FILE]"
    exit 1
    ;;
esac
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
[ -f designs/$level.json ] || fail "missing designs/$level.json"
start=$(date +%s)

# Read the file list of the level
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  designs/$level.json)
[ ${#files[@]} -gt 0 ] || fail "no RTL files in designs/$level.json"

# Put a replacement in place of the file that holds the same module
out=build/scan/reset/$level
if [ -n "$replacement" ]; then
  [ -f "$replacement" ] || fail "missing $replacement"
  module=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$replacement" | head -1)
  found=0
  for index in "${!files[@]}"; do
    if grep -q "^module $module\b" "${files[$index]}"; then
      echo "reset check: $replacement replaces ${files[$index]}"
      files[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "no RTL file of $level holds module $module"
  out=$out/$(basename "$replacement" .sv)
fi
for file in "${files[@]}" sim/macros/*.v "$bench"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"

# Compile with the macro models and the kit cells behind the clock wrappers
# Icarus cannot run concurrent assertions, so only the supported ones are kept.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
echo "reset check: compiling $level with Icarus Verilog"
timeout 900 iverilog -g2012 -gsupported-assertions -o "$out/bench.vvp" -s $top "$bench" "${files[@]}" sim/macros/*.v \
  -l "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" -l "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/compile.log" 2>&1
status=$?
grep -c "sorry: constant selects" "$out/compile.log" | xargs -I{} echo "reset check: {} constant-select sensitivity notes from Icarus, see $out/compile.log"
[ $status -eq 124 ] && fail "iverilog timed out after 900 s"
[ $status -eq 0 ] || { grep -v "sorry: constant selects\|cannot be synthesized" "$out/compile.log" | head -20; fail "iverilog failed"; }
echo "reset check: compiled in $(( $(date +%s) - start )) s"

# Simulate
timeout 900 vvp -n "$out/bench.vvp" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation timed out after 900 s"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
grep -q '^RESET PASS' "$out/run.log" || fail "X or Z on the outputs, see $out/run.log"
echo "reset check: $level passed in $(( $(date +%s) - start )) s"
