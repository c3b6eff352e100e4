#!/usr/bin/env bash
# Floorplan check against a damaged layout
set -euo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-adccal_lane}
source_odb=${ODB:-build/$level/4_place.odb}
work=build/$level/check_floorplan_test
mkdir -p "$work"
[ -f "$source_odb" ] || { echo "test_check_floorplan: no $source_odb"; echo "0 passed, 1 failed"; exit 1; }

echo "test_check_floorplan: moving adc_dec[0] to the north edge of a copy of $source_odb"
cat > "$work/damage.tcl" <<TCL
read_db $source_odb
set block [ord::get_db_block]
set die [\$block getDieArea]
set x [expr {([\$die xMin] + [\$die xMax]) / 2 / double([\$block getDbUnitsPerMicron])}]
set y [expr {[\$die yMax] / double([\$block getDbUnitsPerMicron]) - 0.096}]
place_pin -pin_name {adc_dec[0]} -layer M5 -location [list \$x \$y] -pin_size {0.024 0.192} -force_to_die_boundary
write_db $work/damaged.odb
TCL
openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1

echo "test_check_floorplan: checking the damaged copy, which must fail on pin sides"
status=0
LEVEL=$level ODB=$work/damaged.odb openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1 || status=$?
grep "check_floorplan:" "$work/check.log" || true

if [ "$status" -ne 0 ] && grep -q "FAIL pin sides .*adc_dec\[0\] (not south)" "$work/check.log"; then
  echo "test_check_floorplan: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_check_floorplan: the check did not catch the moved pin (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
