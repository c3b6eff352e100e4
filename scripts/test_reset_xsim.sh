#!/usr/bin/env bash
# Reset simulation with the lane resets never asserted
source "$(dirname "$0")/test_common.sh"

# Run with the lane resets held off
say "running with rst_lane0_n to rst_lane3_n held high, which must fail"
run_check "$work/check.log" python3 scripts/reset_xsim.py --plusargs +skip_reset=rst_lane_n --work "$work"
grep "^reset_xsim:" "$work/check.log" | head -8

# Judge the failure and the unknown outputs
caught() {
  grep -q "reset_xsim: FAIL .*unknown output samples" "$work/check.log" \
    && grep -q "adc0_prbs\[[0-9]*\] is x" "$work/check.log"
}
judge "the check did not catch the missing reset" caught && say "the check failed as it should"
finish
