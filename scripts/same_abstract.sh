#!/usr/bin/env bash
# Exits 1 unless two abstract LEFs of the slice agree on every layer but the threshold implants.
# The implant obstructions follow the cells below (fillers, SLVT swaps), which the top never routes on.
set -euo pipefail
for lef in "$1" "$2"; do
  [[ -s $lef ]] || { echo "same_abstract: $lef is missing or empty" >&2; exit 1; }
done
routing_view() {
  awk '/^ *(LAYER|END)/{implant = ($1 == "LAYER" && $2 ~ /^S?LVT[NP]$/)} !implant' "$1"
}
if ! diff <(routing_view "$1") <(routing_view "$2") > /dev/null; then
  echo "same_abstract: $1 and $2 differ outside the implant layers" >&2
  exit 1
fi
echo "same_abstract: $1 and $2 agree outside the implant layers"
