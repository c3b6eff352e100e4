#!/usr/bin/env bash
# Utilisation against top bounds tightened to 5 to 8%
source "$(dirname "$0")/test_common.sh"

# Run with the tightened bounds
say "checking the top against bounds of 5 to 8%, which must fail"
run_check "$work/check.log" env LANE_ODB="$lane_odb" TOP_ODB="$top_odb" UTILIZATION_BOUNDS_adccal="0.05 0.08" \
  openroad -exit -no_init scripts/utilization.tcl
grep "^utilization:" "$work/check.log"

# Judge the failure
judge "the check did not fail on the tightened bounds" \
  grep -q "utilization: FAIL adccal at .*outside 5 to 8%" "$work/check.log" && say "the check failed as it should"
finish
