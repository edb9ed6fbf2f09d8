#!/usr/bin/env bash
# four-state RTL simulation in Icarus; extra arguments go to the simulation
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/four_state
mkdir -p "$work"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$work/sim.vvp" -s four_state_sim \
  $files tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/cells/*.sv scripts/four_state_sim.sv
vvp -n "$work/sim.vvp" "$@" | tee "$work/sim.log"
grep -q "four_state_sim: PASS" "$work/sim.log"
