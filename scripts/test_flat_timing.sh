#!/usr/bin/env bash
# Flat timing against a least slack raised to 100 ps
set -uo pipefail
cd "$(dirname "$0")/.."

views=build/own-checks/netlists
work=build/own-checks/test_flat_timing
mkdir -p "$work"
[ -f "$views/adccal_ff.spef" ] || scripts/placed_views.sh

echo "test_flat_timing: placed netlists with estimated SPEF and ideal clocks, least slack 100 ps, which must fail"
CLOCKS=ideal python3 scripts/flat_timing.py --top-netlist "$views/adccal.v" --lane-netlist "$views/adccal_lane.v" \
  --top-spef "$views/adccal_{corner}.spef" --lane-spef "$views/adccal_lane_{corner}.spef" --min-slack 100 \
  --out "$work" > "$work/check.log" 2>&1
status=$?
grep "^flat_timing: \(func\|shift\|mode\|FAIL\|PASS\)" "$work/check.log"

if [ "$status" -ne 0 ] && grep -q "flat_timing: FAIL .*setup .* in func at ss" "$work/check.log"; then
  echo "test_flat_timing: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_flat_timing: the check did not fail on the raised limit (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
