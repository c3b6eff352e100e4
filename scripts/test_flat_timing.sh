#!/usr/bin/env bash
# Flat timing against a least slack raised to 100 ps
source "$(dirname "$0")/test_common.sh"
need_placed_views

# Run with the raised least slack
say "placed netlists with estimated SPEF and ideal clocks, least slack 100 ps, which must fail"
run_check "$work/check.log" env CLOCKS=ideal python3 scripts/flat_timing.py \
  --top-netlist "$views/adccal.v" --lane-netlist "$views/adccal_lane.v" \
  --top-spef "$views/adccal_{corner}.spef" --lane-spef "$views/adccal_lane_{corner}.spef" --min-slack 100 --out "$work"
grep "^flat_timing: \(func\|shift\|mode\|FAIL\|PASS\)" "$work/check.log"

# Judge the failure
judge "the check did not fail on the raised limit" \
  grep -q "flat_timing: FAIL .*setup .* in func at ss" "$work/check.log" && say "the check failed as it should"
finish
