#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs or its command has changed.
# usage: scripts/stage.sh NAME LOG "INPUTS" "OUTPUTS" COMMAND...
set -euo pipefail
name=$1
log=$2
inputs=$3
outputs=$4
shift 4

stamp="$(dirname "$log")/$name.stamp"
mkdir -p "$(dirname "$log")"
hash=$({ printf '%s\n' "$*"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)

current=yes
[[ -f "$stamp" && "$(cat "$stamp")" == "$hash" ]] || current=no
for output in $outputs; do
  [[ -e "$output" ]] || current=no
done
if [[ $current == yes ]]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "$name: failed, see $log" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
