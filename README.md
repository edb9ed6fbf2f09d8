# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/layout_routed.png)

## Revisions

The design is not signed off. The one clean `make signoff` (run "Release
build", a fresh clone of 4fe11b9) fails sign-off's `clocks` check on both
revisions, on one leaf clock net, and the own IR share check on the base.

| Revision | Verdict | Worst setup, hold (ps) | Spare gates used | Base-layer XOR | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Base (stepping A) | SIGNOFF FAIL (26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record) | +20.0 (func SS), +9.0 (FF) | none | reference | release build, base; 4fe11b9 |
| Stepping B | SIGNOFF FAIL (27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record); no cell added, removed, resized or moved | +20.5 (func SS), +8.8 (FF) | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,661,132 shapes equal | release build, stepping B; 4fe11b9 |

Layouts built stage by stage in earlier sessions passed (base: "Closure
sign-off, third pass", 50f108d, 28 passed; stepping B: "Stepping B
sign-off", 47389e7, 29 passed), but they do not come from one commit: their
floorplan and placement ran with an older setup margin (record "Release
build").

## Targets and results

Figures are from the runs named (records in `runs/`), on the RTL and flow of
the commit given. SRAM figures rest on the typical-only fakeram views and
are estimates. "Release build" is `make signoff` in a fresh clone of
4fe11b9 with an empty `build/`: synthesis to GDS, two ECO passes (clock-net
split and hold repair; hold repair, hold-buffer removal and clock buffers
onto the SRAM channels' straps) and a threshold-voltage trim, then
`signoff run` in full and the own checks (record "Release build: make
signoff from a clean checkout").

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 | +20.0 ps (func SS); TT +218.6 ps, FF +274.4 ps; shift +4.85 ns at every corner | release build, 4fe11b9 |
| Hold at SS, TT and FF, both modes | >= 0 (the review's target for stepping B: +5 ps at FF) | +11.2 ps SS, +9.8 ps TT, +9.0 ps FF in both modes | release build, 4fe11b9 |
| Clocks at port registers | 5% of the period (50 ps) in func | port skew 23.8 ps at SS in func (28.3 ps in shift, against 500 ps); core clock arrival 412 ps at SS | release build, 4fe11b9 |
| Clock-pin slew at TT (sign-off's ASAP7 limit) | 60 ps | 60.49 ps on 9 of 8,413 pins, all on `clknet_leaf_30_clk_regs`: **fails** | release build, 4fe11b9 |
| Input slew | 320 ps (cell limit) | worst signal pin 260.5 ps at SS | release build, 4fe11b9 |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | release build (bench), 4fe11b9 |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | release build (bench), 4fe11b9 |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), release build, 4fe11b9 |
| Outline | 2:1, long side west to east, die area 56,800 to 57,320 um2 | die 338.58 x 169.29 um (57,318 um2), core 334.26 x 164.97 um | release build, 4fe11b9 |
| Utilization incl. spares and macros | 54% (own check: at most 55%) | 54.80% (cells 11,255 um2 with taps, macros 18,960 um2, core 55,143 um2) | own floorplan check, release build, 4fe11b9 |
| Spare cells | 2 to 3% of cell area | 98 groups, 2.36% of the final cell area (258.6 um2) | own floorplan check, release build, 4fe11b9 |
| Scan | 10 balanced chains | 10 chains of 840 or 841 flops, 8,408 scan flops; shift simulation of every chain passes (1,041 cycles) | own checks, release build, 4fe11b9 |
| Standard cells | about 50,000 | 81,944 placed, taps included (planned size corrected in the specification); 70,308 synthesized | release build, 4fe11b9 |
| SLVT share | <= 32% of cells | 13.8% of 81,944 cells, taps and fill aside | own floorplan check, release build, 4fe11b9 |
| Static IR drop | <= 2% per rail | VDD 6.51 mV (0.93%), VSS 6.73 mV (0.96%) (sign-off, bump feed points, workload power 141.2 mW); own share analysis at 0.5 toggles a cycle: VDD 6.56 mV, VSS 7.13 mV in total, but rails and ties **fail** (VDD 4.36, VSS 2.97 mV against 2.9) | release build and own IR shares, 4fe11b9 |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (387,190 um), supply mesh on M8 and M9 | release build, 4fe11b9 |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the windows that the deck ran on (113,061 in the rules that stock blocks also break, not judged); LVS passes; router violations 0 | release build, 4fe11b9 |
| RTL against the final netlist | every register proved | 8,412 registers' next states, 8,222 clocks and resets proved | release build, 4fe11b9 |
| Bench, coverage, mutants, gate-level bench | pass | pass; lines 99.9%, branches 99.1%, mutants 96.7% (control 85.0%), 4 survivors, all covered by own proofs (`make formal`); bench passes on the synthesized and final netlists | release build, 4fe11b9 |

The latency constant is D = 1,086 cycles: the first averaged beat of a
position leaves 1,086 cycles after the final repeat's first beat is on the
input port, for every bin and position. A scan controller counts it from
the cycle in which it presents that beat with `in_valid` high.

## Status

Not signed off. `make signoff` ran once from a clean checkout (a fresh
clone of 4fe11b9, empty `build/`, 4 h 12 min on this machine, run "Release
build"). It built the base and stepping B to GDS with their ECOs and ran
both sign-offs, the own checks, change 1's logic checks, the XOR and the
spare count. Its verdicts:

    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL stockerau_avg_b (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

Both fail on the clock-pin slew at TT, 60 ps at most: 60.49 ps on 9 pins
(base) and 62.56 ps on 12 pins (stepping B), all loads of the leaf net
`clknet_leaf_30_clk_regs`, one BUFx24 driving 30 register clock pins.
Among the own checks only the IR shares fail, on rails and ties (VDD
4.36 mV, VSS 2.97 mV against 2.9 mV), where three clock buffers in the
SRAM channels found no place on the straps. Everything else passes:
setup +20.0 ps at SS and hold +9.0 ps at FF on the base (the review asks
+10 and +5), hold +8.8 ps at FF on stepping B after its full reroute,
change 1's logic checks, stepping B's frozen items (7 of 7) and goals (no
cell added, removed, resized or moved), the XOR (17 layers equal), and
10 spare gates in all. `make views` then built every view of both
revisions from that clean build (6 min, two sessions at a time).

Open:

* Both failures have fixes in 0e9b555 (first ECO pass: a leaf clock net
  over 58 ps at SS gets a copy of its driver for its slower half; second
  pass: a channel clock buffer may move up to two rows), tried in ECO
  sessions on the clean build's databases: the split takes 15 of the
  net's 30 loads, and with the first pass routed sign-off's `clocks`
  passes (worst clock pin 50.98 ps at TT); all 39 buffers find a place,
  and the IR shares of that placement pass with 2.64 and 2.66 mV on rails
  and ties. A clean `make signoff` with them has not run, so release 1.0
  is not made and `signoff run --release` was not run on the clean build.
* `runs/signoff.csv` still holds the figures of the stage-built layouts
  that passed (50f108d and 47389e7); the clean build's failing runs were
  recorded in its own clone only.
* The clock tree's leaf spread and insertion delay miss the review's aims
  (60 ps, 400 ps at SS; the core clock's mean arrival is 412 ps); the
  port registers now sit within 23.8 ps of the mean in func, inside the
  30 ps aim.
* Four mutants survive the bench, as sign-off counts them. The two
  turnaround clock-gate mutants are caught by an own proof, and the other
  two are proved not to reach a port (`make formal`, see
  `doc/verification.rst`).

The design is flat, so there is no hierarchy to time flat.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint and supply checks, sign-off's
early check on the placed database, the project's floorplan and scan check,
the four-state simulation, the proofs and the turnaround measurement. It
took 17 min 50 s in a fresh clone with an empty HOME and no other
environment (commit 8d9684f: "ci: 7 passed, 0 failed").

| Target | What it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL, through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | the flow, one stage at a time |
| `make eco` | on the routed database with its extracted parasitics, two passes each routed again: slow paths swapped to SLVT, hold repaired, and clock nets over the cells' slew limit or with register clock pins over 58 ps at SS split; then hold repaired once more, hold buffers that the routed layout doesn't need removed and clock buffers moved onto the SRAM channels' straps (up to two rows from their own). Then a threshold-voltage trim (slew drivers to SLVT, short hold paths to slower masters) with no new wires, the final report and the GDS |
| `make layout` | placement to the GDS after the ECO |
| `make signoff` | the layout from a clean build, `signoff run` in full with `--record`, the own checks and stepping B's preparation side by side, then stepping B with its own recorded sign-off, the XOR and the spare count (hours, outside CI) |
| `make own-checks` | the own checks on the final layout |
| `make flow-ci` | the flow through global placement with its checks |
| `make early` | sign-off's early check on the placed database |
| `make check-floorplan-placed`, `check-floorplan` | the floorplan and scan targets on the placed or final database |
| `make scan-shift-sim` | a shift through every chain of the final netlist |
| `make four-state` | four-state simulation in Icarus: no control output unknown after reset |
| `make formal` | the proofs in `formal/` (turnaround clock gates and log reads, input due spacing, register window) |
| `make turnaround` | the bench on the RTL with the turnaround monitor bound in |
| `make ir-shares` | static drop by share of the budget on the final database |
| `make spare-map` | the spare cells of the final database, by name, master and place |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode) of each stepping in `build/views/` |
| `make stepb-rtl` | stepping B's RTL and bench: copies of the sources with the patches in `eco/` applied, under `build/stepb` |
| `make stepb-bench`, `stepb-function` | the testbench, and also coverage and mutants, on stepping B's RTL through sign-off |
| `make stepb1`, `stepb` | stepping B's metal-only changes on the base's final database: change 1 alone with its touched nets unrouted, for its logic checks; both changes, routed in full, with the report and GDS |
| `make xor` | every layer below M1 of stepping B's GDS against the base's |
| `make stepb-signoff` | sign-off of change 1 alone (logic) and of stepping B in full, the XOR and the spare-gate count |
| `make ci` | all that CI runs |

Tools needed, all installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end),
SymbiYosys with ABC and Z3, Verilator 5, Icarus Verilog and KLayout.
`build/` holds every result and is not committed.

## Spare cells

The spare cells are placed after global placement, in groups of 19 gates
and flops with their tie cells: three NAND2, three NOR2, three inverters,
two each of AOI22, OAI22, MUX2 and BUFx2, and two scan flops. Their inputs
are tied, and the spare flops are clocked and on the scan chains. Groups
g000 to g002 stand at the STATUS register and g003 to g005 at the running
phase register, for the two stepping-B changes. `make spare-map` writes
the map (name, master and place of every spare cell) from the final
database to `build/dft/spare_cells.csv`, and `runs/spare_cells.csv` is its
copy from the signed-off base (2,450 cells: 1,862 gates and flops and 588
tie cells, in 98 groups).

| Region of the core (group centres) | West (x < 113 um) | Middle | East (x > 225 um) |
| --- | --- | --- | --- |
| North (y > 100 um) | 28 | 22 | 25 |
| South, above the macro row | 10 | 6 | 7 |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `stockerau_avg` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench, the simulation models of the SRAM macros and the turnaround monitor |
| `formal/` | SymbiYosys proofs of the turnaround, the input stage and the register window |
| `tests/cases/` | test inputs written for this project |
| `flow/` | ORFS configuration, constraints by mode and the flow's Tcl hooks, the ECO, the hand-off views and stepping B's make rules |
| `eco/` | stepping B: the RTL and bench patches, and the metal-only change scripts on the base's routed database |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, four-state simulation, turnaround simulation, IR shares, base-layer XOR) |
| `signoff/` | sign-off configurations of the base and stepping B, their shared settings, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | table of runs, records of the runs that decided something, layout pictures, the spare-cell map |
