#!/usr/bin/env bash
# SLVT share against a limit tightened to 5%
set -uo pipefail
cd "$(dirname "$0")/.."

export LANE_ODB=${LANE_ODB:-build/adccal_lane/4_place.odb}
export TOP_ODB=${TOP_ODB:-build/adccal/4_place.odb}
work=build/own-checks/test_slvt_share
mkdir -p "$work"

echo "test_slvt_share: checking $LANE_ODB and $TOP_ODB against a 5% limit, which must fail"
SLVT_LIMIT=0.05 openroad -exit -no_init scripts/slvt_share.tcl > "$work/check.log" 2>&1
status=$?
grep "^slvt_share:" "$work/check.log"

if [ "$status" -ne 0 ] && grep -q "slvt_share: FAIL .*over 5%" "$work/check.log"; then
  echo "test_slvt_share: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_slvt_share: the check passed a 5% limit (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
