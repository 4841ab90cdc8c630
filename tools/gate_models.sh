#!/usr/bin/env bash
set -euo pipefail

netlist=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# The macros and ICGx1 have models in the project. gatesyn writes none for
# clock gates, so any other gate cell in the netlist gets a renamed copy of
# the ICGx1 model.
ls "$root"/sim/models/*.sv
for cell in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u); do
  if [ ! -f "$root/sim/models/$cell.sv" ]; then
    sed "s/\bICGx1_ASAP7_75t_L\b/$cell/" "$root/sim/models/ICGx1_ASAP7_75t_L.sv" > "$out/$cell.sv"
    echo "$out/$cell.sv"
  fi
done
