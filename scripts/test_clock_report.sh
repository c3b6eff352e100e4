#!/usr/bin/env bash
# Clock report against an LCLK skew limit tightened to 20 ps
set -uo pipefail
cd "$(dirname "$0")/.."

lane_odb=${LANE_ODB:-build/adccal_lane/4_place.odb}
top_odb=${TOP_ODB:-build/adccal/4_place.odb}
work=build/own-checks/test_clock_report
mkdir -p "$work"

echo "test_clock_report: $lane_odb in $top_odb, LCLK skew limit 20 ps, which must fail on every LCLK"
python3 scripts/clock_report.py --lane-odb "$lane_odb" --top-odb "$top_odb" --lane-spef estimate --top-spef estimate \
  --lane-skew 20 --out "$work" > "$work/check.log" 2>&1
status=$?
grep "^clock_report: \(LCLK0\|FAIL\|PASS\)" "$work/check.log"

if [ "$status" -ne 0 ] && grep -q "clock_report: FAIL .*LCLK0 skew .* at ss, over 20" "$work/check.log"; then
  echo "test_clock_report: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_clock_report: the check did not fail on the tightened skew (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
