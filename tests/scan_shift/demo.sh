#!/usr/bin/env bash
# Scan shift check on a spoiled chain description
set -u
cd "$(dirname "$0")/../.."

netlist=build/dematch_partition/6_final.v
chains=build/dematch_partition/scan_chains.txt
demo=build/scan/demo
spoiled=$demo/scan_chains_swapped.txt
mkdir -p "$demo"

# Check the partition as it stands
echo "scan-shift-demo: checking the partition with its own description"
if ! tests/scan_shift/run.sh dematch_partition "$netlist" "$chains" > "$demo/clean.log" 2>&1; then
  tail -5 "$demo/clean.log"
  echo "scan-shift-demo: FAIL, the check fails on the partition's own description, see $demo/clean.log"
  exit 1
fi

# Swap two flops and flip the polarity of a third in a copy
echo "scan-shift-demo: spoiling a copy of $chains"
python3 tests/scan_shift/scan_chains.py spoil "$chains" "$spoiled" | tee "$demo/spoil.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "scan-shift-demo: FAIL, could not spoil the description"; exit 1; }
mapfile -t names < <(sed -n 's/^swapped \(.*\) and \(.*\) in chain .*/\1\n\2/p; s/^flipped \(.*\) in chain .*/\1/p' \
  "$demo/spoil.log")

echo "scan-shift-demo: checking the spoiled copy"
tests/scan_shift/run.sh dematch_partition "$netlist" "$spoiled" > "$demo/spoiled.log" 2>&1
status=$?
grep '^MISS\|^SCAN' "$demo/spoiled.log" | head -12

# The check must fail, and name every spoiled flop after the first load
failed=0
if [ $status -eq 0 ]; then
  echo "scan-shift-demo: the check passed the spoiled description"
  failed=1
fi
for name in "${names[@]}"; do
  if grep '^MISS load A' "$demo/spoiled.log" | grep -qF " $name holds"; then
    echo "scan-shift-demo: found a miss on $name"
  else
    echo "scan-shift-demo: no miss on $name"
    failed=1
  fi
done
if [ ${#names[@]} -ne 3 ] || [ $failed -ne 0 ]; then
  echo "scan-shift-demo: FAIL"
  exit 1
fi
echo "scan-shift-demo: the check failed on the spoiled description, as it must"
