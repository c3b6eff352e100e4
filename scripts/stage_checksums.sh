#!/usr/bin/env bash
# Stage checksums
# Two runs of one commit at one thread count must list the same sums. ROOT is the checkout whose build folder
# is read. LEVELS lists the folders (adccal_lane and adccal by default; adccal_eco is the change), and their
# stages can be set in LANE_STAGES, TOP_STAGES or ECO_STAGES. With LANE_VIEWS=1 the lane's hand-off views are
# listed too. A GDS is summed with its time stamps set to zero and a SPEF without its date line,
# because both record when they were written.
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

out=${1:-build/checksums.txt}
root=${2:-.}
eco_stages="1_synth.v 6_patch.odb 6_final.odb 6_final.v"
stages="1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 5_grt.odb 5_route.odb 5_eco.odb 6_final.odb 6_final.v"
views="6_final.gds adccal_lane.lef adccal_lane.v adccal_lane.pg.v adccal_lane.clocks.tcl adccal_lane.func.sdc \
adccal_lane.shift.sdc adccal_lane_ss.lib adccal_lane_tt.lib adccal_lane_ff.lib adccal_lane_ss.spef adccal_lane_tt.spef \
adccal_lane_ff.spef"

# Sum one file
digest() {
  case $1 in
    *.gds) python3 scripts/gds_digest.py "$1" ;;
    *.spef) grep -v '^\*DATE' "$1" | md5sum | cut -c1-32 ;;
    *) md5sum < "$1" | cut -c1-32 ;;
  esac
}

missing=0
: > "$out.part"
for level in ${LEVELS:-adccal_lane adccal}; do
  case $level in
    adccal_lane)
      list=${LANE_STAGES:-$stages}
      [ "${LANE_VIEWS:-0}" = 1 ] && list="$list $views"
      ;;
    adccal) list=${TOP_STAGES:-$stages} ;;
    adccal_eco) list=${ECO_STAGES:-$eco_stages} ;;
    *) echo "stage_checksums: unknown level $level"; exit 2 ;;
  esac
  for stage in $list; do
    file=$root/build/$level/$stage
    if [ -f "$file" ] && sum=$(digest "$file") && [ -n "$sum" ]; then
      echo "$level $stage $sum" >> "$out.part"
    else
      echo "stage_checksums: missing or unreadable $file"
      missing=$((missing + 1))
    fi
  done
done
mv "$out.part" "$out"
cat "$out"
echo "stage_checksums: $(wc -l < "$out") files, $missing missing, written to $out"
[ $missing -eq 0 ]
