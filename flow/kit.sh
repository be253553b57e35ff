#!/usr/bin/env bash
# Collects the ASAP7 views that the flow reads into build/kit.
set -euo pipefail

platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
kit="${1:-build/kit}"

rm -rf "$kit"
mkdir -p "$kit/lib" "$kit/lef" "$kit/gds" "$kit/rc"

# Standard cells: LVT for everything, SLVT for timing repair only
for vt in LVT SLVT; do
  for corner in SS TT FF; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for source in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*; do
        target="$kit/lib/$(basename "${source%.gz}")"
        if [[ "$source" == *.gz ]]; then
          gzip -dc "$source" > "$target"
        else
          cp "$source" "$target"
        fi
      done
    done
  done
done
cp "$platform/lef/asap7_tech_1x_201209.lef" "$kit/lef/"
cp "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$kit/lef/"
cp "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$kit/lef/"
cp "$platform/gds/asap7sc7p5t_28_L_220121a.gds" "$kit/gds/"
cp "$platform/gds/asap7sc7p5t_28_SL_220121a.gds" "$kit/gds/"

# Layer resistance and capacitance, tracks and the extraction rules
cp "$platform/setRC.tcl" "$kit/rc/set_rc.tcl"
cp "$platform/openRoad/make_tracks.tcl" "$kit/rc/make_tracks.tcl"
cp "$platform/rcx_patterns.rules" "$kit/rc/rcx_patterns.rules"

# Macro set
# The fakeram Liberty has a typical view only; the flow reads it at the slow and the
# fast corner alike, so every macro timing figure is an estimate.
macros="fakeram_256x64 fakeram7_64x256"
for macro in $macros; do
  cp "$platform/lef/$macro.lef" "$kit/lef/"
  cp "$platform/lib/NLDM/$macro.lib" "$kit/lib/"
done
echo "$macros" > "$kit/macros.txt"
echo "fakeram Liberty: typical view only, used at every corner (estimate)" > "$kit/NOTES"

# fakeram_256x128 has been withdrawn from the release and must never enter the kit.
if find "$kit" -name '*fakeram_256x128*' | grep -q .; then
  echo "kit: withdrawn macro fakeram_256x128 found in $kit" >&2
  exit 1
fi
if grep -rlq 'fakeram_256x128' "$kit/lib" "$kit/lef"; then
  echo "kit: a view in $kit names the withdrawn macro fakeram_256x128" >&2
  exit 1
fi

(cd "$kit" && find . -type f ! -name MANIFEST | sort | xargs sha256sum) > "$kit/MANIFEST"
echo "kit: $(wc -l < "$kit/MANIFEST") files in $kit"
