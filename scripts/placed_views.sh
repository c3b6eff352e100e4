#!/usr/bin/env bash
# Netlists and estimated SPEF of the placed levels, for runs before extraction
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/own-checks/netlists}
mkdir -p "$out"
status=0
for level in adccal_lane adccal; do
  odb=build/$level/4_place.odb
  for corner in ss ff; do
    echo "placed_views: $level at $corner from $odb"
    LEVEL=$level ODB=$odb CORNER=$corner OUT=$out openroad -exit -no_init -threads 4 scripts/write_netlist.tcl \
      > "$out/${level}_$corner.log" 2>&1 || { tail -5 "$out/${level}_$corner.log"; status=1; }
  done
done
exit $status
