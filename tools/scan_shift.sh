#!/usr/bin/env bash
set -euo pipefail

out=$1
netlist=$2
chains=$3
cells=$4
bench=$5
mkdir -p "$out"

fail() {
  echo "scan_shift FAIL: $*"
  exit 1
}

for file in "$netlist" "$chains" "$cells" "$bench"; do
  [ -s "$file" ] || fail "cannot read $file"
done

# CHAIN LENGTHS
# Positions must run from 1 without a gap and a chain keeps one clock, or the
# report is not one that the stitch wrote.
plusargs=$(awk -F'\t' '
  NR == 1 { if ($0 != "chain\tposition\tclock\tflop") { print "bad header"; exit 1 }; next }
  {
    if ($2 != count[$1] + 1 || (($1 in clock) && clock[$1] != $3)) { print "bad row " NR; exit 1 }
    count[$1] = $2; clock[$1] = $3
  }
  END {
    if (NR < 2) { print "no rows"; exit 1 }
    printf "+chains=%d", length(count)
    for (chain in count) printf " +length%s=%d +clock%s=%s", chain, count[chain], chain, clock[chain]
  }' "$chains") || fail "$chains: $plusargs"

# FLOPS OFF EVERY CHAIN
# A scan flop that the report does not list would shift nothing and still
# pass, so the netlist and the report must name the same flops.
grep -E '^\s*SDFH\S+\s' "$netlist" | awk '{ name = $2; sub(/^\\/, "", name); print name }' | sort > "$out/netlist_flops.txt"
awk -F'\t' 'NR > 1 { print $4 }' "$chains" | sort > "$out/chain_flops.txt"
if ! cmp -s "$out/netlist_flops.txt" "$out/chain_flops.txt"; then
  only_netlist=$(comm -23 "$out/netlist_flops.txt" "$out/chain_flops.txt" | wc -l)
  only_chains=$(comm -13 "$out/netlist_flops.txt" "$out/chain_flops.txt" | wc -l)
  fail "$only_netlist scan flops of $(basename "$netlist") are on no chain and $only_chains listed flops are not in it"
fi

# SHIFT RUN
{ echo "$cells"; "$(dirname "$0")/gate_models.sh" "$netlist" "$out/models"; echo "$netlist"; echo "$bench"; } > "$out/sim.f"
start=$(date +%s)
status=0
# shellcheck disable=SC2086
poppy sim -f "$out/sim.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 $plusargs \
  > "$out/sim.log" 2>&1 || status=$?
grep -o 'scan_shift[ :].*' "$out/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift PASS' "$out/sim.log"; then
  grep -q 'scan_shift FAIL' "$out/sim.log" && exit 1
  tail -n 15 "$out/sim.log"
  fail "shift run on $(basename "$netlist") stopped without a result (exit $status)"
fi
echo "shift run on $(basename "$netlist") took $(( $(date +%s) - start )) s"
