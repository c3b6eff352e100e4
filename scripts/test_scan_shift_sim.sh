#!/usr/bin/env bash
# Scan shift simulation against a lane whose flop ignores scan_en
set -uo pipefail
cd "$(dirname "$0")/.."

lane_odb=${LANE_ODB:-build/adccal_lane/4_place.odb}
top_odb=${TOP_ODB:-build/adccal/4_place.odb}
work=build/own-checks/test_scan_shift_sim
mkdir -p "$work"
[ -f "$lane_odb" ] || { echo "test_scan_shift_sim: no $lane_odb"; echo "0 passed, 1 failed"; exit 1; }

# Tie the scan enable of the 500th flop of chain 0 low in a copy of the lane
flop=$(sed -n '/^chain 0:/,/^chain 1:/p' build/adccal_lane/scan_chains.txt | sed -n '502p' | sed 's/^ *//')
echo "test_scan_shift_sim: tying SE of $flop low in a copy of $lane_odb"
cat > "$work/damage.tcl" <<TCL
read_db $lane_odb
set block [ord::get_db_block]
set inst [\$block findInst {$flop}]
if {\$inst eq "NULL"} { error "no instance $flop" }
set tie [odb::dbInst_create \$block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] test_tie]
set net [odb::dbNet_create \$block test_tie_net]
[\$tie findITerm L] connect \$net
set pin [\$inst findITerm SE]
\$pin disconnect
\$pin connect \$net
write_db $work/damaged.odb
TCL
openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1 || { tail -5 "$work/damage.log"; echo "0 passed, 1 failed"; exit 1; }

echo "test_scan_shift_sim: simulating the damaged lane, which must fail on chain 0"
python3 scripts/scan_shift_sim.py --lane-odb "$work/damaged.odb" --top-odb "$top_odb" --levels adccal_lane \
  --work "$work/sim" > "$work/check.log" 2>&1
status=$?
grep "scan_shift_sim: adccal_lane chain\|scan_shift_sim: FAIL\|scan_shift_sim: PASS" "$work/check.log"

if [ "$status" -ne 0 ] && grep -q "FAIL .*adccal_lane chain 0" "$work/check.log" \
    && ! grep -q "FAIL .*adccal_lane chain 1" "$work/check.log"; then
  echo "test_scan_shift_sim: the check failed as it should"
  echo "1 passed, 0 failed"
else
  echo "test_scan_shift_sim: the check did not catch the tied scan enable (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
