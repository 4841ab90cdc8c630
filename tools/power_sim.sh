#!/usr/bin/env bash
set -euo pipefail

out=$1
netlist=$2
cells=$3
shift 3
mkdir -p "$out"

# The bench runs unchanged with the netlist in place of the RTL, and the dump
# comes from the simulator. The bench holds scan_en and scan_in at 0.
{ echo "$cells"; "$(dirname "$0")/gate_models.sh" "$netlist" "$out/models"; echo "$netlist"; printf '%s\n' "$@"; } > "$out/sim.f"
# The core clock runs at the period of the design file, as in sign-off.
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)
start=$(date +%s)
status=0
poppy sim -f "$out/sim.f" --top egilsay_fm_tb --timescale 1ns/1ps -nospecify --threads 4 \
  -vcd "$out/workload.vcd" +test=workload ${POWER_PLUSARGS:-} +period_ns="$period_ns" > "$out/sim.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$out/sim.log"; then
  tail -n 20 "$out/sim.log"
  echo "power_sim FAIL: the workload run on $(basename "$netlist") did not pass (exit $status)"
  exit 1
fi
# A run with added plusargs names the line that shows they took.
if [ -n "${POWER_CONFIRM:-}" ] && ! grep -qx "$POWER_CONFIRM" "$out/sim.log"; then
  echo "power_sim FAIL: the workload run on $(basename "$netlist") did not print '$POWER_CONFIRM'"
  exit 1
fi
grep -E '^FIGURE' "$out/sim.log"
echo "workload run on $(basename "$netlist") passed in $(( $(date +%s) - start )) s"
