#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# source.sh    Patched copy of the sources for the bridge ECO
# ------------------------------------------------------------------------------
# source.sh OUT   copies rtl, tb, tests and design.json to OUT, applies the
# ECO's patch there and points OUT/design.json at the copy
set -euo pipefail
cd "$(dirname "$0")/.."

out="$1"
patch_file=eco/bridge_crossing.patch
case "$out" in
  build/*) ;;
  *) echo "source.sh: $out is not under build/" >&2; exit 1 ;;
esac
[ -f "$patch_file" ] || { echo "source.sh: $patch_file is missing" >&2; exit 1; }

staging="$out.new"
rm -rf "$staging"
mkdir -p "$staging"
cp -r rtl tb tests design.json "$staging/"
patch -s -p1 -d "$staging" --no-backup-if-mismatch < "$patch_file"

# Release 1.1's bridge, against which the proofs run the release tasks
mkdir -p "$staging/release"
cp rtl/fbc_apb_bridge.sv "$staging/release/"

# Paths in the copy's design.json count from the project's root
python3 - "$staging/design.json" "$out" <<'PY'
import json, sys
path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
def moved(entries):
    return [f"{prefix}/{entry}" for entry in entries]
for section in (design, design.get("bench", {})):
    for key in ("files", "inc", "data"):
        if key in section:
            section[key] = moved(section[key])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY

# Only files whose content changed are replaced, so keys and dates hold
mkdir -p "$out"
rsync -rc --delete --exclude /build "$staging/" "$out/"
rm -rf "$staging"
