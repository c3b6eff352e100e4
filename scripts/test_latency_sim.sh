#!/usr/bin/env bash
# Latency judgement against a tightened limit and a log that lost a figure
set -uo pipefail
cd "$(dirname "$0")/.."

logs=${LATENCY_LOGS:-build/own-checks/latency_sim}
work=build/own-checks/test_latency_sim
mkdir -p "$work"
if [ ! -f "$logs/latency.log" ] || [ ! -f "$logs/skew.log" ]; then
  echo "test_latency_sim: no bench logs in $logs, running the bench first"
  python3 scripts/latency_sim.py --work "$logs" > "$work/bench.log" 2>&1
fi
passed=0
failed=0

# Limit of 20 core cycles, under the early lane's figure
echo "test_latency_sim: judging $logs against a limit of 20 core cycles, which must fail"
python3 scripts/latency_sim.py --logs "$logs" --limit 20 > "$work/limit.log" 2>&1
status=$?
grep "^latency_sim: FAIL\|^latency_sim: PASS" "$work/limit.log"
if [ "$status" -ne 0 ] && grep -q "FAIL .*skew lane 0 latency .* over 20 core cycles" "$work/limit.log"; then
  passed=$((passed + 1))
else
  echo "test_latency_sim: the tightened limit was not caught (exit $status)"
  failed=$((failed + 1))
fi

# A copy of the logs without lane 2's figure of the latency run
echo "test_latency_sim: judging a copy without latency_lane2, which must fail"
mkdir -p "$work/damaged"
grep -v "FIGURE latency_lane2 " "$logs/latency.log" > "$work/damaged/latency.log"
cp "$logs/skew.log" "$work/damaged/skew.log"
python3 scripts/latency_sim.py --logs "$work/damaged" > "$work/damaged.log" 2>&1
status=$?
grep "^latency_sim: FAIL\|^latency_sim: PASS" "$work/damaged.log"
if [ "$status" -ne 0 ] && grep -q "FAIL latency.log prints no latency_lane2" "$work/damaged.log"; then
  passed=$((passed + 1))
else
  echo "test_latency_sim: the missing figure was not caught (exit $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
