#!/usr/bin/env bash
# Utilisation against top bounds tightened to 5 to 8%
set -uo pipefail
cd "$(dirname "$0")/.."

export LANE_ODB=${LANE_ODB:-build/adccal_lane/4_place.odb}
export TOP_ODB=${TOP_ODB:-build/adccal/4_place.odb}
work=build/own-checks/test_utilization
mkdir -p "$work"

echo "test_utilization: checking the top against bounds of 5 to 8%, which must fail"
UTILIZATION_BOUNDS_adccal="0.05 0.08" openroad -exit -no_init scripts/utilization.tcl > "$work/check.log" 2>&1
status=$?
grep "^utilization:" "$work/check.log"

if [ "$status" -ne 0 ] && grep -q "utilization: FAIL adccal at .*outside 5 to 8%" "$work/check.log"; then
  echo "test_utilization: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_utilization: the check did not fail on the tightened bounds (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
