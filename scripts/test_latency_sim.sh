#!/usr/bin/env bash
# Latency judgement against a tightened limit and a log that lost a figure
source "$(dirname "$0")/test_common.sh"

# Run the bench unless its logs are there
logs=${LATENCY_LOGS:-build/own-checks/latency_sim}
if [ ! -f "$logs/latency.log" ] || [ ! -f "$logs/skew.log" ]; then
  say "no bench logs in $logs, running the bench first"
  python3 scripts/latency_sim.py --work "$logs" > "$work/bench.log" 2>&1
fi

# Limit of 20 core cycles, under the early lane's figure
say "judging $logs against a limit of 20 core cycles, which must fail"
run_check "$work/limit.log" python3 scripts/latency_sim.py --logs "$logs" --limit 20
grep "^latency_sim: FAIL\|^latency_sim: PASS" "$work/limit.log"
judge "the tightened limit was not caught" \
  grep -q "FAIL .*skew lane 0 latency .* over 20 core cycles" "$work/limit.log"

# A copy of the logs without lane 2's figure of the latency run
say "judging a copy without latency_lane2, which must fail"
mkdir -p "$work/damaged"
grep -v "FIGURE latency_lane2 " "$logs/latency.log" > "$work/damaged/latency.log"
cp "$logs/skew.log" "$work/damaged/skew.log"
run_check "$work/damaged.log" python3 scripts/latency_sim.py --logs "$work/damaged"
grep "^latency_sim: FAIL\|^latency_sim: PASS" "$work/damaged.log"
judge "the missing figure was not caught" grep -q "FAIL latency.log prints no latency_lane2" "$work/damaged.log"

finish
