#!/usr/bin/env bash
# Plants one bad input at a time in a copy under build/own/selftest and expects the own check to fail on it
set -uo pipefail
scratch=build/own/selftest
slice_database=${SLICE_DATABASE:-build/acl_slice/6_final.odb}
top_database=${TOP_DATABASE:-build/acl_top/6_final.odb}
slice_netlist=${SLICE_NETLIST:-build/acl_slice/6_final.v}
slice_chains=${SLICE_CHAINS:-build/acl_slice/reports/scan_chains.txt}
slice_abstract=${ABSTRACT:-build/acl_slice/views/acl_slice.lef}
top_netlist=${TOP_NETLIST:-build/acl_top/6_final.v}
top_spef=${TOP_SPEF:-build/acl_top/6_final.spef}
slice_spef=${SLICE_SPEF:-build/acl_slice/6_final.spef}
openroad="openroad -threads 1 -exit -no_init"
missed=0
caught=0

rm -rf "$scratch"
mkdir -p "$scratch"

# expect CASE PLANTED PATTERN COMMAND...
# The command must fail and print PATTERN, a line that names the planted fault.
expect() {
  local case=$1 planted=$2 pattern=$3
  shift 3
  local log=$scratch/$case.log
  if "$@" > "$log" 2>&1; then
    echo "MISSED  $case: planted $planted, and the check passed"
    missed=$((missed + 1))
  elif grep -qE "$pattern" "$log"; then
    echo "caught  $case: planted $planted; $(grep -m 1 -E "$pattern" "$log")"
    caught=$((caught + 1))
  else
    echo "MISSED  $case: planted $planted, but the check stopped without '$pattern'"
    tail -n 5 "$log" | sed 's/^/        /'
    missed=$((missed + 1))
  fi
}

# baseline CASE PATTERN COMMAND...
# The same check on the unchanged input. A plant whose item already fails here proves only that
# the check fails on the real input, and is reported so.
baseline() {
  local case=$1 pattern=$2
  shift 2
  "$@" > "$scratch/$case.log" 2>&1
  grep -E "$pattern" "$scratch/$case.log" | sed "s/^/note    $case: the unchanged input already fails: /"
}

# Reset simulation
# The APB slave's reset leaves apb_pready as it was, so it stays unknown after reset.
root=$scratch/xprop_root
mkdir -p "$root/build/kit" "$root/tb" "$root/tests"
cp -r scripts designs rtl models "$root/"
cp -r tb/cells "$root/tb/"
cp -r tests/own "$root/tests/"
ln -s "$(realpath build/kit/lib)" "$root/build/kit/lib"
baseline xprop_baseline '^OUTPUT apb_pready FAIL' env OUT=$scratch/xprop_baseline bash scripts/own/xprop.sh
sed -i '0,/apb_pready <= 1.b0;/s//apb_pready <= apb_pready;/' "$root/rtl/acl_apb_slave.sv"
expect xprop_reset "no reset on apb_pready" '^OUTPUT apb_pready FAIL' \
  env ROOT=$root OUT=$scratch/xprop bash scripts/own/xprop.sh

# Scan shift
# One flop in the middle of chain 2 takes a constant in place of its neighbour's QN, and a chain
# report loses one line.
mkdir -p "$scratch/scan"
if [[ $slice_netlist == *.odb ]]; then
  env DATABASE="$slice_netlist" NETLIST=$scratch/scan/acl_slice.v $openroad scripts/own/netlist.tcl > $scratch/scan/netlist.log 2>&1
else
  cp "$slice_netlist" $scratch/scan/acl_slice.v
fi
flop=$(awk '$1 == 2 && $2 == 100 {print $3}' "$slice_chains")
python3 - "$scratch/scan/acl_slice.v" "$flop" > "$scratch/scan/plant.log" 2>&1 <<'EOF'
import re, sys
path, flop = sys.argv[1], sys.argv[2]
text = open(path).read()
escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop + " "
start = text.index(" " + escaped + " (") if (" " + escaped + " (") in text else text.index(" " + escaped + "(")
end = text.index(";", start)
cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
open(path, "w").write(text[:start] + cell + text[end:])
print("planted: SI of", flop, "tied low")
EOF
expect scan_link "SI of $flop (chain 2, position 100) tied low" '^CHAIN 2 FAIL' \
  env SLICE_NETLIST=$scratch/scan/acl_slice.v SLICE_CHAINS="$slice_chains" OUT=$scratch/scan/link bash scripts/own/scan_shift.sh acl_slice
awk '!($1 == 1 && $2 == 50)' "$slice_chains" > $scratch/scan/scan_chains.txt
expect scan_report "chain report without chain 1 position 50" 'FAIL could not read the chain reports' \
  env SLICE_NETLIST="$slice_netlist" SLICE_CHAINS=$scratch/scan/scan_chains.txt OUT=$scratch/scan/report bash scripts/own/scan_shift.sh acl_slice

# Physical targets of the slice
physical() {
  env LEVEL=$1 DATABASE=$2 NETLISTS="$3" ABSTRACT="${4:-$slice_abstract}" REPORT=$scratch/physical_$5.txt \
    $openroad scripts/own/physical.tcl
}
plant() {
  env PLANT=$1 DATABASE=$2 OUTPUT=$scratch/$1.odb $openroad scripts/own/plant.tcl > $scratch/plant_$1.log 2>&1 \
    || { tail -n 5 $scratch/plant_$1.log; echo "could not plant $1"; }
}
slice_netlists="$slice_netlist"
[[ $slice_netlist == *.odb ]] && slice_netlists=$scratch/scan/acl_slice.v
baseline physical_slice_baseline '^physical acl_slice: FAIL [^,]*:' physical acl_slice "$slice_database" "$slice_netlists" "" slice
plant slvt "$slice_database"
expect physical_slvt "three cells in ten swapped to SLVT" '^physical acl_slice: FAIL SLVT share' \
  physical acl_slice $scratch/slvt.odb "$slice_netlists" "" slvt
plant m6_wires "$slice_database"
expect physical_m6 "M6 wires on every track of the lower three quarters" '^physical acl_slice: FAIL free M6 tracks in the layout' \
  physical acl_slice $scratch/m6_wires.odb "$slice_netlists" "" m6
cp "$slice_netlists" $scratch/withdrawn.v
echo "module withdrawn_copy (); fakeram_256x128 root_store (); endmodule" >> $scratch/withdrawn.v
expect physical_withdrawn "an instance of fakeram_256x128 in a netlist" '^physical acl_slice: FAIL no fakeram_256x128' \
  physical acl_slice "$slice_database" $scratch/withdrawn.v "" withdrawn
awk '/^ *OBS/ && !done {print; print "    LAYER M6 ;"; print "      RECT 0 0 200 200 ;"; done = 1; next} {print}' \
  "$slice_abstract" > $scratch/abstract.lef
expect physical_abstract "an M6 obstruction over the whole abstract" '^physical acl_slice: FAIL free M6 tracks in the abstract: 0\.0%' \
  physical acl_slice "$slice_database" "$slice_netlists" $scratch/abstract.lef abstract

# Physical targets of the top
cp "$top_netlist" $scratch/top.v 2>/dev/null || true
baseline physical_top_baseline '^physical acl_top: FAIL [^,]*:' physical acl_top "$top_database" $scratch/top.v "" top
plant channel "$top_database"
expect physical_channel "the north-east slice 5 um further east" '^physical acl_top: FAIL channels' \
  physical acl_top $scratch/channel.odb $scratch/top.v "" channel
plant outline "$top_database"
expect physical_outline "a die 10 um taller" '^physical acl_top: FAIL 2:1 outline' \
  physical acl_top $scratch/outline.odb $scratch/top.v "" outline

# Flat timing
# A missing SPEF, a top netlist with one slice fewer and a clock period cut to a tenth.
flat() {
  env MODE=func CORNER=slow TOP_NETLIST=$1 TOP_SPEF=$2 SLICE_NETLIST=$3 SLICE_SPEF=$4 SDC=${5:-} OUT=$scratch/flat_$6 \
    sta -no_init -exit flow/flat_timing.tcl
}
flat_slice_netlist=$slice_netlist
[[ $slice_netlist == *.odb ]] && flat_slice_netlist=$scratch/scan/acl_slice.v
expect flat_spef "no slice SPEF" 'FAIL .*missing' \
  flat "$top_netlist" "$top_spef" "$flat_slice_netlist" $scratch/none.spef "" spef
awk '/^ *acl_slice / && !done {skip = 1} skip {if (/\);$/) {skip = 0; done = 1}; next} {print}' "$top_netlist" > $scratch/seven.v
expect flat_slices "one slice instance taken out" 'FAIL 7 slices' \
  flat $scratch/seven.v "$top_spef" "$flat_slice_netlist" "$slice_spef" "" slices
# The baseline must pass here, or its setup slack must at least be clearly worse with the cut period.
flat "$top_netlist" "$top_spef" "$flat_slice_netlist" "$slice_spef" "" baseline > $scratch/flat_baseline.log 2>&1
sed 's/-name clk -period 1000 /-name clk -period 100 /' constraints/acl_top.func.sdc > $scratch/acl_top.func.sdc
flat "$top_netlist" "$top_spef" "$flat_slice_netlist" "$slice_spef" $scratch/acl_top.func.sdc period > $scratch/flat_period.log 2>&1
before=$(sed -n 's/^flat timing func slow: \(PASS\|FAIL\) setup \(-\?[0-9.]*\) ps.*/\1 \2/p' $scratch/flat_baseline.log)
after=$(sed -n 's/^flat timing func slow: \(PASS\|FAIL\) setup \(-\?[0-9.]*\) ps.*/\1 \2/p' $scratch/flat_period.log)
if [[ -z $before || -z $after ]]; then
  echo "MISSED  flat_period: planted clk period cut to 100 ps, but a run gave no verdict (baseline '$before', planted '$after')"
  missed=$((missed + 1))
elif [[ ${after% *} == FAIL ]] && { [[ ${before% *} == PASS ]] || awk -v a="${after#* }" -v b="${before#* }" 'BEGIN {exit !(a < b - 500)}'; }; then
  echo "caught  flat_period: planted clk period cut to 100 ps; setup $after ps, against $before ps unchanged"
  caught=$((caught + 1))
else
  echo "MISSED  flat_period: planted clk period cut to 100 ps; setup $after ps, against $before ps unchanged"
  missed=$((missed + 1))
fi

# With scan_en left free, the SI inputs are live, so the scan-input proof must find paths.
sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/acl_top.func.sdc > $scratch/acl_top.scan.sdc
expect flat_scan "scan_en left free in the functional SDC" 'FAIL .* [1-9][0-9]* of [0-9]+ setup paths from scan inputs live' \
  flat "$top_netlist" "$top_spef" "$flat_slice_netlist" "$slice_spef" $scratch/acl_top.scan.sdc scan

echo "own selftest: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
