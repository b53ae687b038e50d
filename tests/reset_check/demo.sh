#!/usr/bin/env bash
# Reset check on an output stage without the busy_q reset
set -u
cd "$(dirname "$0")/../.."

log=build/scan/reset/demo.log
mkdir -p "$(dirname "$log")"

echo "reset-check-demo: checking firn_ddm with tests/cases/reset_output_stage.sv"
tests/reset_check/run.sh firn_ddm tests/cases/reset_output_stage.sv > "$log" 2>&1
status=$?
grep '^MISS\|^RESET' "$log" | head -8

# The check must fail on an unknown out_valid
if [ $status -eq 0 ]; then
  echo "reset-check-demo: FAIL, the check passed the output stage without reset"
  exit 1
fi
if ! grep -q '^MISS .*out_valid x' "$log"; then
  echo "reset-check-demo: FAIL, the check failed without an unknown out_valid, see $log"
  exit 1
fi
echo "reset-check-demo: the check failed on the output stage without reset, as it must"
