#!/usr/bin/env bash
# the bench on the RTL with the turnaround monitor bound in, every run of design.json
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/turnaround
mkdir -p "$work"

read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --Mdir "$work/obj" --top-module tb_stockerau_avg -o bench \
  tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/cells/*.sv "${files[@]}" tb/turnaround_monitor.sv \
  > "$work/build.log" 2>&1

status=0
worst=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  read -r -a args <<< "$run"
  "$work/obj/bench" "${args[@]}" +period_ns=1.0 > "$work/$name.log" 2>&1 || true
  line=$(grep "^turnaround:" "$work/$name.log" || echo "turnaround: no measurement")
  echo "$name $line"
  if ! grep -q "^BENCH PASS" "$work/$name.log" || ! grep -q "^TURNAROUND PASS" "$work/$name.log"; then
    echo "$name failed, see $work/$name.log"
    status=1
  fi
  figure=$(sed -n 's/^FIGURE turnaround_cycles //p' "$work/$name.log")
  if [ -n "$figure" ] && [ "$figure" -gt "$worst" ]; then
    worst=$figure
  fi
done

echo "turnaround_sim: at most $worst cycles from the last bin in the sum to the first rotated bin"
if [ "$status" -eq 0 ]; then
  echo "turnaround_sim: PASS"
else
  echo "turnaround_sim: FAIL"
fi
exit "$status"
