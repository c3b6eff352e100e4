#!/usr/bin/env bash
# Floorplan check against damaged layouts
set -euo pipefail
cd "$(dirname "$0")/.."

level=${LEVEL:-adccal_lane}
source_odb=${ODB:-build/$level/4_place.odb}
work=build/$level/check_floorplan_test
mkdir -p "$work"
[ -f "$source_odb" ] || { echo "test_check_floorplan: no $source_odb"; echo "0 passed, 1 failed"; exit 1; }
passed=0
failed=0

# Run the check on a damaged copy, which must fail with the given line
expect_failure() {
  local name=$1 pattern=$2
  openroad -exit -no_init "$work/$name.tcl" > "$work/$name.damage.log" 2>&1
  local status=0
  LEVEL=$level ODB=$work/$name.odb openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$name.log" 2>&1 || status=$?
  grep "check_floorplan:" "$work/$name.log" || true
  if [ "$status" -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
    echo "test_check_floorplan: $name failed as it should"
    passed=$((passed + 1))
  else
    echo "test_check_floorplan: $name was not caught (exit $status)"
    failed=$((failed + 1))
  fi
}

echo "test_check_floorplan: moving adc_dec[0] to the north edge of a copy of $source_odb"
cat > "$work/moved_pin.tcl" <<TCL
read_db $source_odb
set block [ord::get_db_block]
set die [\$block getDieArea]
set x [expr {([\$die xMin] + [\$die xMax]) / 2 / double([\$block getDbUnitsPerMicron])}]
set y [expr {[\$die yMax] / double([\$block getDbUnitsPerMicron]) - 0.096}]
place_pin -pin_name {adc_dec[0]} -layer M5 -location [list \$x \$y] -pin_size {0.024 0.192} -force_to_die_boundary
write_db $work/moved_pin.odb
TCL
expect_failure moved_pin "FAIL pin sides .*adc_dec\[0\] (not south)"

echo "test_check_floorplan: narrowing the M6 bands of a copy to 1.8 um about their centres"
cat > "$work/narrow_bands.tcl" <<TCL
read_db $source_odb
set block [ord::get_db_block]
set half [expr {round(0.9 * [\$block getDbUnitsPerMicron])}]
foreach obstruction [\$block getObstructions] {
  set box [\$obstruction getBBox]
  set layer [\$box getTechLayer]
  if {[\$layer getName] ne "M6"} continue
  set centre [expr {([\$box yMin] + [\$box yMax]) / 2}]
  set rect [list [\$box xMin] [expr {\$centre - \$half}] [\$box xMax] [expr {\$centre + \$half}]]
  odb::dbObstruction_destroy \$obstruction
  odb::dbObstruction_create \$block \$layer {*}\$rect
}
write_db $work/narrow_bands.odb
TCL
expect_failure narrow_bands "FAIL keep-outs .*tracks free"

echo "test_check_floorplan: clocking the first spare flop from a scan flop's clock net in a copy of $source_odb"
cat > "$work/clocked.tcl" <<TCL
read_db $source_odb
set block [ord::get_db_block]
set spare ""
set clock ""
foreach inst [\$block getInsts] {
  set master [[\$inst getMaster] getName]
  if {\$spare eq "" && [string match spare_* [\$inst getName]] && [string match DFF* \$master]} {
    set spare \$inst
  }
  if {\$clock eq "" && [string match SDFH* \$master]} {
    set clock [[\$inst findITerm CLK] getNet]
  }
}
\$spare setDoNotTouch 0
set pin [\$spare findITerm CLK]
[\$pin getNet] setDoNotTouch 0
\$pin disconnect
\$pin connect \$clock
puts "clocked [\$spare getName] from [\$clock getName]"
write_db $work/clocked.odb
TCL
expect_failure clocked "FAIL spares .*/CLK on clock net"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
