#!/usr/bin/env bash
# Clock report against an LCLK skew limit tightened to 20 ps
source "$(dirname "$0")/test_common.sh"

# Run with the tightened skew limit
say "$lane_odb in $top_odb, LCLK skew limit 20 ps, which must fail on every LCLK"
run_check "$work/check.log" python3 scripts/clock_report.py --lane-odb "$lane_odb" --top-odb "$top_odb" \
  --lane-spef estimate --top-spef estimate --lane-skew 20 --out "$work"
grep "^clock_report: \(LCLK0\|FAIL\|PASS\)" "$work/check.log"

# Judge the failure
judge "the check did not fail on the tightened skew" \
  grep -q "clock_report: FAIL .*LCLK0 skew .* at ss, over 20" "$work/check.log" && say "the check failed as it should"
finish
