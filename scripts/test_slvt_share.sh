#!/usr/bin/env bash
# SLVT share against a limit tightened to 5%
source "$(dirname "$0")/test_common.sh"

# Run with the tightened limit
say "checking $lane_odb and $top_odb against a 5% limit, which must fail"
run_check "$work/check.log" env LANE_ODB="$lane_odb" TOP_ODB="$top_odb" SLVT_LIMIT=0.05 \
  openroad -exit -no_init scripts/slvt_share.tcl
grep "^slvt_share:" "$work/check.log"

# Judge the failure
judge "the check passed a 5% limit" grep -q "slvt_share: FAIL .*over 5%" "$work/check.log" \
  && say "the check failed as it should"
finish
