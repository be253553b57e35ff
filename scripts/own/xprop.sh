#!/usr/bin/env bash
# Four-state reset simulation of the top's RTL in Icarus (tests/own/xprop_tb.sv)
set -euo pipefail
root=${ROOT:-.}
out=${OUT:-build/own/xprop}
mkdir -p "$out"
out=$(realpath "$out")
log=$out/xprop.log
export TMPDIR=/tmp

fail() {
  echo "xprop: FAIL $*"
  exit 1
}

for tool in iverilog vvp yosys timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
files=$(cd "$root" && python3 scripts/design_files.py acl_top files) || fail "no RTL file list for acl_top"

# Concurrent assertions (the result merge's credit checks) are left to the bench: Icarus 13 stops
# on them ("sorry: concurrent_assertion_item not supported") unless told to compile only the
# forms it supports. A compile that fails with no file named in an error still fails the check.
# Modules Icarus cannot read
# Icarus 13 rejects some legal forms, such as a packed vector driven partly by assign and partly
# by always_ff, or a variable index on the left of a packed two-dimensional array. Each module in
# whose file it reports an error is simulated as Yosys writes it after reading the RTL, with its
# submodules flattened in but the slices kept as RTL. An if on an unknown condition then becomes a
# multiplexer, which propagates X at least as far as the RTL would. The modules are named below.
translate() {
  local module=$1 keep=""
  [[ $module != acl_slice ]] && keep="--blackboxed-module acl_slice"
  (cd "$root" && yosys -q -l "$out/$module.yosys.log" -p "
    read_liberty -lib build/kit/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
    read_liberty -lib build/kit/lib/fakeram_256x64.lib
    read_liberty -lib build/kit/lib/fakeram7_64x256.lib
    read_slang --top $module $keep --ignore-assertions --no-implicit-memories $files
    hierarchy -top $module
    proc
    flatten
    bwmuxmap
    opt_clean
    select $module
    write_verilog -noattr -selected $out/$module.v") > /dev/null 2>&1 \
    || fail "Yosys could not translate $module (see $out/$module.yosys.log)"
}

translated=""
rm -f "$out/xprop.vvp"
for round in 1 2 3 4; do
  sources=()
  for file in $files; do
    module=$(basename "$file" .sv)
    if [[ " $translated " == *" $module "* ]]; then
      sources+=("$out/$module.v")
    else
      sources+=("$root/$file")
    fi
  done
  sources+=("$root/models/fakeram_256x64.sv" "$root/models/fakeram7_64x256.sv" "$root/tb/cells/ICGx1_ASAP7_75t_L.sv")
  iverilog -g2012 -gsupported-assertions -o "$out/xprop.vvp" -s xprop_tb "${sources[@]}" "$root/tests/own/xprop_tb.sv" \
    > "$out/compile.log" 2>&1 && break
  unread=$( (grep -oE '[^ :]+\.sv:[0-9]+: error' "$out/compile.log" || true) | cut -d: -f1 | xargs -r -n 1 basename | sed 's/\.sv$//' | sort -u)
  new=""
  for module in $unread; do
    [[ " $translated " == *" $module "* || $module == xprop_tb ]] || new="$new $module"
  done
  if [[ -z $new ]]; then
    grep -v 'sorry: constant selects' "$out/compile.log" | head -n 20
    fail "Icarus could not compile the RTL"
  fi
  for module in $new; do
    translate $module
  done
  translated="$translated$new"
done
[[ -s $out/xprop.vvp ]] || fail "Icarus could not compile the RTL after four rounds"
[[ -n $translated ]] && echo "xprop: simulated as Yosys reads them, since Icarus cannot:$translated"

# Run
timeout 600 vvp -n "$out/xprop.vvp" > "$log" 2>&1 || { tail -n 20 "$log"; fail "the simulation stopped or timed out"; }

# Verdict
grep '^OUTPUT ' "$log" || true
outputs=$(grep -c '^OUTPUT ' "$log" || true)
failed=$(grep -c '^OUTPUT .* FAIL' "$log" || true)
grep -q '^XPROP PASS' "$log" || fail "$failed of $outputs control outputs unknown or unchecked after reset"
[[ $outputs -eq 12 && $failed -eq 0 ]] || fail "$outputs output lines, $failed failed, expected 12 passing"
echo "xprop: PASS 12 control outputs known after each reset"
