#!/usr/bin/env bash
# Floorplan check on a spoiled partition
set -u
logs=build/dematch_partition/logs
mkdir -p "$logs"

run_check() {
  LEVEL=dematch_partition CHECK_DB=$1 openroad -exit -no_splash scripts/check_floorplan.tcl >"$2" 2>&1
}

# Check the partition as placed, then a copy with the block queue turned and a port moved
echo "check-demo: checking the placed partition"
run_check build/dematch_partition/3_1_global.odb "$logs/check_clean.log"
echo "check-demo: spoiling a copy"
LEVEL=dematch_partition openroad -exit -no_splash tests/cases/spoil_floorplan.tcl >"$logs/spoil.log" 2>&1 || {
  echo "check-demo: could not spoil the database"
  exit 1
}
echo "check-demo: checking the spoiled copy"
run_check build/dematch_partition/spoiled.odb "$logs/check_spoiled.log"
spoiled_status=$?

# Both spoiled items must fail where the clean database passes them
failed=0
expect() {
  if grep -qE "$2" "$1"; then
    echo "check-demo: found '$2' in $(basename "$1")"
  else
    echo "check-demo: missing '$2' in $(basename "$1")"
    failed=1
  fi
}
expect "$logs/check_clean.log" 'pass  u_blockq\.u_macro turned MY'
expect "$logs/check_clean.log" 'pass  [0-9]+ ports .* 0 misplaced'
expect "$logs/check_spoiled.log" 'FAIL  u_blockq\.u_macro turned R0, expected MY'
expect "$logs/check_spoiled.log" 'res_valid .* is not on the bottom edge'
expect "$logs/check_spoiled.log" 'FAIL  [0-9]+ ports .* 1 misplaced'
if [ "$spoiled_status" -eq 0 ]; then
  echo "check-demo: the check passed the spoiled database"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "check-demo: FAIL"
  exit 1
fi
echo "check-demo: the check failed on the spoiled database, as it must"
