#!/usr/bin/env bash
# Stage checksums
# Two runs of one commit at one thread count must list the same sums. The GDS is left out, because its
# header carries the time it was written. ROOT is the checkout whose build folder is read, and a level's
# stages can be set in LANE_STAGES or TOP_STAGES.
set -uo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

out=${1:-build/checksums.txt}
root=${2:-.}
stages="1_synth.v 2_floorplan.odb 3_pdn.odb 4_place.odb 5_cts.odb 5_grt.odb 5_route.odb 5_eco.odb 6_final.odb 6_final.v"
missing=0
: > "$out.part"
for level in adccal_lane adccal; do
  if [ $level = adccal_lane ]; then list=${LANE_STAGES:-$stages}; else list=${TOP_STAGES:-$stages}; fi
  for stage in $list; do
    file=$root/build/$level/$stage
    if [ -f "$file" ]; then
      echo "$level $stage $(md5sum < "$file" | cut -c1-32)" >> "$out.part"
    else
      echo "stage_checksums: missing $file"
      missing=$((missing + 1))
    fi
  done
done
mv "$out.part" "$out"
cat "$out"
echo "stage_checksums: $(wc -l < "$out") files, $missing missing, written to $out"
[ $missing -eq 0 ]
