#!/usr/bin/env bash
# Spare check against damaged final layouts
source "$(dirname "$0")/test_common.sh"

# The cases damage final layouts, whose spare and chain lists lie beside them: by default the lane and the
# top, with no spare in use
lane_odb=${LANE_ODB:-build/adccal_lane/6_final.odb}
top_odb=${TOP_ODB:-build/adccal/6_final.odb}
top_spares=${TOP_PATCH:-}
for odb in "$lane_odb" "$top_odb"; do
  for file in "$odb" "$(dirname "$odb")/spares.txt" "$(dirname "$odb")/scan_chains.txt"; do
    [ -f "$file" ] || give_up "no $file"
  done
done

# Start the top's description from its spare map, or from an empty one, and the lane's from an empty one
rm -f "$work"/*.patch "$work"/*.odb
echo "# no change" > "$work/adccal_lane.patch"
if [ -n "$top_spares" ]; then
  [ -f "$top_spares" ] || give_up "no $top_spares"
  cp "$top_spares" "$work/adccal.patch"
else
  echo "# no change" > "$work/adccal.patch"
fi

# Damage a copy of a level's database with the script on stdin, then run the check, which must fail
# The script prints the spare that it damaged, and the pattern names it as $spare.
run_case() {
  local name=$1 level=$2 pattern=$3 lane=$lane_odb top=$top_odb lane_patch=$work/adccal_lane.patch top_patch=$work/adccal.patch
  local source_odb
  if [ "$level" = adccal_lane ]; then source_odb=$lane_odb; lane=$work/$name.odb; else source_odb=$top_odb; top=$work/$name.odb; fi
  { echo "read_db $source_odb"; echo "set block [ord::get_db_block]"; cat; echo "write_db $work/$name.odb"; } > "$work/$name.tcl"
  openroad -exit -no_init -threads 1 "$work/$name.tcl" > "$work/$name.damage.log" 2>&1 < /dev/null
  spare=$(sed -n 's/^damaged: //p' "$work/$name.damage.log")
  if [ ! -f "$work/$name.odb" ] || [ -z "$spare" ]; then
    tail -5 "$work/$name.damage.log"
    status=0
    judge "$name could not damage $source_odb" false
    return
  fi
  if [ -f "$work/$name.patch" ]; then
    if [ "$level" = adccal_lane ]; then lane_patch=$work/$name.patch; else top_patch=$work/$name.patch; fi
  fi
  run_check "$work/$name.log" env LANE_ODB="$lane" TOP_ODB="$top" \
    LANE_SPARES="$(dirname "$lane_odb")/spares.txt" TOP_SPARES="$(dirname "$top_odb")/spares.txt" \
    LANE_SCAN_CHAINS="$(dirname "$lane_odb")/scan_chains.txt" TOP_SCAN_CHAINS="$(dirname "$top_odb")/scan_chains.txt" \
    LANE_PATCH="$lane_patch" TOP_PATCH="$top_patch" openroad -exit -no_init -threads 1 scripts/spare_check.tcl
  grep "^spare_check: \(PASS\|FAIL\)" "$work/$name.log"
  pattern=${pattern//\$spare/$spare}
  if judge "$name was not caught" grep -q "^spare_check: FAIL .*$pattern" "$work/$name.log"; then
    say "$name failed as it should"
  fi
  rm -f "$work/$name.odb"
}

# Pick the first unused spare of a kind in the damage scripts
pick='
proc pick {kind} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^(spare_\\d+)_${kind}_\\d+\$" $name -> cluster]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_tielo_net")} { set free 0 }
      if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
    }
    if {$free} { return $inst }
  }
  error "no unused $kind spare"
}
proc first_flop_net {pin} {
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [[$inst findITerm $pin] getNet] }
  }
}
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
}
'

say "moving a lane spare inverter by one site in a copy of $lane_odb"
run_case moved_site adccal_lane 'adccal_lane cells off their places: $spare at ' <<TCL
$pick
set inst [pick inv]
set site [[[lindex [\$block getRows] 0] getSite] getWidth]
lassign [\$inst getLocation] x y
\$inst setPlacementStatus PLACED
\$inst setLocation [expr {\$x + \$site}] \$y
\$inst setPlacementStatus FIRM
puts "damaged: [\$inst getName]"
TCL

say "removing a lane spare buffer from its cluster in a copy of $lane_odb"
run_case missing_cell adccal_lane 'adccal_lane cells missing from their clusters: $spare\b' <<TCL
$pick
set inst [pick buf]
set name [\$inst getName]
release \$inst
odb::dbInst_destroy \$inst
puts "damaged: \$name"
TCL

say "moving an input of a top spare NAND2 onto a flop's data net, a use that the description leaves out"
run_case undeclared_use adccal 'adccal spares in use: $spare in use but not in the patch description (A on net ' <<TCL
$pick
set inst [pick nand2]
release \$inst
set pin [\$inst findITerm A]
\$pin disconnect
\$pin connect [first_flop_net D]
puts "damaged: [\$inst getName]"
TCL

say "describing a top spare inverter on a flop's data net and a new net, and leaving its output open"
run_case unconnected_use adccal 'adccal used spares: $spare/Y open, the description gives spare_test_out' <<TCL
$pick
set inst [pick inv]
release \$inst
set pin [\$inst findITerm A]
set net [first_flop_net D]
\$pin disconnect
\$pin connect \$net
set handle [open $work/adccal.patch]
set description [read \$handle]
close \$handle
set handle [open $work/unconnected_use.patch w]
puts -nonewline \$handle \$description
puts \$handle "use [\$inst getName] A=[string map {\\\\ {}} [\$net getName]] Y=spare_test_out  # spare_test_out = !D"
close \$handle
puts "damaged: [\$inst getName]"
TCL

say "clocking a top spare flop from a scan flop's clock net, which the description does not list"
run_case clocked_flop adccal 'adccal spares in use: $spare in use but not in the patch description (CLK on clock net ' <<TCL
$pick
set inst [pick dffhqn]
release \$inst
set pin [\$inst findITerm CLK]
\$pin disconnect
\$pin connect [first_flop_net CLK]
puts "damaged: [\$inst getName]"
TCL

finish
