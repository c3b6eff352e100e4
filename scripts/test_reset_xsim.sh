#!/usr/bin/env bash
# Reset simulation with the lane resets never asserted
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/own-checks/test_reset_xsim
mkdir -p "$work"

echo "test_reset_xsim: running with rst_lane0_n to rst_lane3_n held high, which must fail"
python3 scripts/reset_xsim.py --plusargs +skip_reset=rst_lane_n --work "$work" > "$work/check.log" 2>&1
status=$?
grep "^reset_xsim:" "$work/check.log" | head -8

if [ "$status" -ne 0 ] && grep -q "reset_xsim: FAIL .*unknown output samples" "$work/check.log" \
    && grep -q "adc0_prbs\[[0-9]*\] is x" "$work/check.log"; then
  echo "test_reset_xsim: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_reset_xsim: the check did not catch the missing reset (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
