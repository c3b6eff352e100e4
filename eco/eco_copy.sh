#!/usr/bin/env bash
# The change's sources
# Copies rtl/ and tb/ to a folder (build/eco by default), applies eco/rtl.patch and eco/tb.patch to the copy with
# patch -p1, and writes a design description there that names the copy's RTL and bench. The tree's files are
# never patched: they stay release 1.1's. A patch that does not apply exactly stops the copy.
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

out=${1:-build/eco}
part=$out.part
rm -rf "$part"
mkdir -p "$part"
cp -r rtl tb "$part/"
for patch in eco/rtl.patch eco/tb.patch; do
  if ! patch -d "$part" -p1 -F0 -N --batch --no-backup-if-mismatch -s < "$patch"; then
    echo "eco_copy: $patch does not apply to the tree's files"
    exit 1
  fi
  echo "eco_copy: $patch applied"
done
if find "$part" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco_copy: a patch left rejected or original files"
  exit 1
fi

# The design description, with the copy's sources in place of the tree's
python3 - "$out" "$part/design.json" <<'PY'
import json
import sys

out, target = sys.argv[1:3]
with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{out}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{out}/{path}" for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not path.startswith(f"{out}/rtl/") and not path.startswith(f"{out}/tb/"):
        sys.exit(f"eco_copy: {path} lies outside the copied rtl/ and tb/")
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
rm -rf "$out"
mv "$part" "$out"
echo "eco_copy: $out holds the change's rtl/, tb/ and design.json"
