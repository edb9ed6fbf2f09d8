#!/usr/bin/env bash
# the sustained workload on the RTL with the SRAM activity monitor bound in:
# the share of cycles in which each macro is clocked, over the window that
# the bench gives for power
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/sram_activity
mkdir -p "$work"

read -r -a files < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
run=$(python3 -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload" in p))')

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --Mdir "$work/obj" --top-module tb_stockerau_avg -o bench \
  tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/cells/*.sv "${files[@]}" scripts/sram_activity_monitor.sv \
  > "$work/build.log" 2>&1

read -r -a args <<< "$run"
"$work/obj/bench" "${args[@]}" +period_ns=1.0 +activity_file="$work/edges.txt" > "$work/workload.log" 2>&1 || true
if ! grep -q "^BENCH PASS" "$work/workload.log"; then
  echo "sram_activity: the workload run failed, see $work/workload.log"
  exit 1
fi

python3 - "$work/workload.log" "$work/edges.txt" <<'PYTHON'
import sys

names = ["u_floor", "u_log", "u_replay_s0_m0", "u_replay_s0_m1", "u_replay_s1_m0", "u_replay_s1_m1",
         "u_acc_ping_0", "u_acc_ping_1", "u_acc_ping_2", "u_acc_ping_3",
         "u_acc_pong_0", "u_acc_pong_1", "u_acc_pong_2", "u_acc_pong_3"]
figures = {}
for line in open(sys.argv[1]):
    if line.startswith("FIGURE "):
        _, key, value = line.split()
        figures[key] = int(value)
start, end = figures["workload_from_ns"], figures["workload_to_ns"]
first = last = None
for line in open(sys.argv[2]):
    row = [int(v) for v in line.split()]
    if first is None and row[1] >= start:
        first = row
    if row[1] <= end:
        last = row
if first is None or last is None or last[0] <= first[0]:
    sys.exit("sram_activity: no cycles inside the workload window")
cycles = last[0] - first[0]
print(f"sram_activity: workload window {start} to {end} ns, {cycles} cycles")
print(f"{'macro':16s} {'clocked':>8s} {'share':>7s}")
total = 0.0
for index, name in enumerate(names):
    count = last[2 + index] - first[2 + index]
    total += count / cycles
    print(f"{name:16s} {count:8d} {count / cycles:7.3f}")
print(f"sram_activity: {total:.2f} macros clocked in an average cycle, of 14")
PYTHON
