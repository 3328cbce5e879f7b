#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# kit_setup.sh    ASAP7 kit for this block, without fakeram_256x128
# ------------------------------------------------------------------------------
set -euo pipefail

platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target="${1:-build/kit}"
withdrawn="fakeram_256x128"

# Built aside and swapped in at the end, so that runs that read the kit never
# see it half written
kit="$target/.staging"
rm -rf "$kit"
mkdir -p "$kit/lef" "$kit/lib" "$kit/gds"

# ------------------------------------------------------------------------------
# Technology and standard cells
# ------------------------------------------------------------------------------
cp "$platform/lef/asap7_tech_1x_201209.lef" "$kit/lef/"
for vt in L R SL; do
  cp "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef" "$kit/lef/"
  cp "$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds" "$kit/gds/"
done

for corner in SS TT FF; do
  for vt in LVT RVT SLVT; do
    for part in AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120; do
      gzip -dc "$platform/lib/NLDM/asap7sc7p5t_${part}.lib.gz" > "$kit/lib/asap7sc7p5t_${part}.lib"
    done
    cp "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib" "$kit/lib/"
  done
done

# ------------------------------------------------------------------------------
# Memory macros of the release
# ------------------------------------------------------------------------------
# The release withdraws fakeram_256x128. Its LEF and Liberty stay out of the
# kit, so an instance of it fails to link in synthesis, the flow and sign-off.
for lef in "$platform"/lef/fakeram*.lef; do
  name="$(basename "$lef" .lef)"
  [ "$name" = "$withdrawn" ] && continue
  [ -f "$platform/lib/NLDM/$name.lib" ] || continue
  cp "$lef" "$kit/lef/"
  cp "$platform/lib/NLDM/$name.lib" "$kit/lib/"
done

if ls "$kit"/*/"$withdrawn"* >/dev/null 2>&1; then
  echo "kit_setup: $withdrawn is still in $kit" >&2
  exit 1
fi
for needed in lef/fakeram_256x64.lef lib/fakeram_256x64.lib; do
  [ -s "$kit/$needed" ] || { echo "kit_setup: $kit/$needed is missing" >&2; exit 1; }
done

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
(cd "$kit" && find lef lib gds -type f | sort | xargs sha256sum) > "$kit/manifest.sha256"
echo "kit_setup: $(ls "$kit/lef" | wc -l) LEF, $(ls "$kit/lib" | wc -l) Liberty, $(ls "$kit/gds" | wc -l) GDS files; $withdrawn withdrawn"

for part in lef lib gds manifest.sha256; do
  rm -rf "$target/$part.old"
  [ -e "$target/$part" ] && mv "$target/$part" "$target/$part.old"
  mv "$kit/$part" "$target/$part"
  rm -rf "$target/$part.old"
done
rmdir "$kit"
