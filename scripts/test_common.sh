# Shared steps of the own-check tests

set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

test_name=$(basename "$0" .sh)
work=build/own-checks/$test_name
mkdir -p "$work"
passed=0
failed=0
status=0

# Placed databases unless the caller names others
lane_odb=${LANE_ODB:-build/adccal_lane/4_place.odb}
top_odb=${TOP_ODB:-build/adccal/4_place.odb}
views=build/own-checks/netlists

say() {
  echo "$test_name: $*"
}

# Write the placed netlists and estimated SPEF unless they are there
need_placed_views() {
  [ -f "$views/adccal_ff.spef" ] || scripts/placed_views.sh
}

# Run a check into its log and keep its exit status
run_check() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  status=$?
}

# Count a case as passed when the check failed and the condition holds
# The condition is a command, usually grep -q on the check's log; the first argument is said when the case fails.
judge() {
  local missed=$1
  shift
  if [ "$status" -ne 0 ] && "$@"; then
    passed=$((passed + 1))
    return 0
  fi
  say "$missed (exit $status)"
  failed=$((failed + 1))
  return 1
}

# Print the tally and exit with it
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] || exit 1
  exit 0
}

# Count a failed case for a check that could not run, then finish
give_up() {
  [ $# -eq 0 ] || say "$1"
  failed=$((failed + 1))
  finish
}
