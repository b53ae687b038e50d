#!/usr/bin/env bash
# Failing demonstration of a check
set -u
pattern=$1
shift
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run the check on its bad input, showing what it prints
echo "demo: running $*"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Accept only a miss that the check reports itself, not a crash or a missing input
if [ "$status" -ne 1 ]; then
  echo "demo: FAIL the check ended with status $status, expected 1 for a miss"
  exit 1
fi
if ! grep -qE "$pattern" "$log"; then
  echo "demo: FAIL no line matches '$pattern'"
  exit 1
fi
echo "demo: the check failed on '$pattern', as it must"
