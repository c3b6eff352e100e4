#!/usr/bin/env bash
# Scan shift simulation against a lane whose flop ignores scan_en
source "$(dirname "$0")/test_common.sh"
[ -f "$lane_odb" ] || give_up "no $lane_odb"

# Tie the scan enable of the 500th flop of chain 0 low in a copy of the lane
flop=$(sed -n '/^chain 0:/,/^chain 1:/p' build/adccal_lane/scan_chains.txt | sed -n '502p' | sed 's/^ *//')
say "tying SE of $flop low in a copy of $lane_odb"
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
openroad -exit -no_init "$work/damage.tcl" > "$work/damage.log" 2>&1 || { tail -5 "$work/damage.log"; give_up; }

# Simulate the damaged lane
say "simulating the damaged lane, which must fail on chain 0"
run_check "$work/check.log" python3 scripts/scan_shift_sim.py --lane-odb "$work/damaged.odb" --top-odb "$top_odb" \
  --levels adccal_lane --work "$work/sim"
grep "scan_shift_sim: adccal_lane chain\|scan_shift_sim: FAIL\|scan_shift_sim: PASS" "$work/check.log"

# Judge the failure, on chain 0 alone
caught() {
  grep -q "FAIL .*adccal_lane chain 0" "$work/check.log" && ! grep -q "FAIL .*adccal_lane chain 1" "$work/check.log"
}
judge "the check did not catch the tied scan enable" caught && say "the check failed as it should"
finish
