#!/usr/bin/env bash
# Gray bus report against a spread limit tightened to 5 ps
set -uo pipefail
cd "$(dirname "$0")/.."

lane_odb=${LANE_ODB:-build/adccal_lane/4_place.odb}
views=build/own-checks/netlists
work=build/own-checks/test_gray_report
mkdir -p "$work"
[ -f "$views/adccal_ff.spef" ] || scripts/placed_views.sh

echo "test_gray_report: $lane_odb and the placed flat view, spread limit 5 ps, which must fail"
CLOCKS=ideal python3 scripts/gray_report.py --lane-odb "$lane_odb" --lane-spef estimate \
  --top-netlist "$views/adccal.v" --lane-netlist "$views/adccal_lane.v" \
  --top-spef "$views/adccal_{corner}.spef" --flat-lane-spef "$views/adccal_lane_{corner}.spef" \
  --max-spread 5 --out "$work" > "$work/check.log" 2>&1
status=$?
grep "^gray_report: \(adccal\|view\|FAIL\|PASS\)" "$work/check.log"

if [ "$status" -ne 0 ] && grep -q "gray_report: FAIL .*adccal_lane_ss align.pointer_sync.stage_first spread .* over 5" "$work/check.log"; then
  echo "test_gray_report: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_gray_report: the check did not fail on the tightened spread (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
