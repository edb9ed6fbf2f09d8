# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/layout_routed.png)

## Revisions

| Revision | Verdict | Worst setup, hold (ps) | Spare gates used | Base-layer XOR | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Base (stepping A) | SIGNOFF PASS (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record) | +13.0 (func SS), +8.2 (FF) | none | reference | closure sign-off, third pass, 50f108d |
| Stepping B | SIGNOFF PASS (29 passed; not applicable: antenna, rebuilt, levels, faults, record); no cell added, removed, resized or moved | +14.7 (func SS), +3.1 (FF) | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,670,418 shapes equal | stepping B sign-off, 47389e7 |

## Targets and results

Figures are from the runs named (records in `runs/`), on the RTL and flow of
the commit given. SRAM figures rest on the typical-only fakeram views and
are estimates. "Third pass" is `signoff run signoff/stockerau_avg.toml` in
full on the layout that `make eco` of 50f108d gives: the closure layout
(record "Closure layout") after three ECO passes (clock-net split and
repair, hold repair, then hold-buffer removal and clock buffers moved onto
the SRAM channels' straps) and a threshold-voltage trim (records "Trim"
and "Third ECO pass: hold buffers and channel rails").

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 | +13.0 ps (func SS); TT +242.6 ps, FF +324.5 ps; shift +4.88 ns at every corner | third pass, 50f108d |
| Hold at SS, TT and FF, both modes | >= 0 (the review's target for stepping B: +5 ps at FF) | +23.0 ps SS, +14.2 ps TT, +8.2 ps FF in both modes | third pass, 50f108d |
| Clocks at port registers | 5% of the period (50 ps) in func | port skew 35.8 ps at SS in func (71.9 ps in shift, against 500 ps); tree latency 416 ps, skew 113 ps, clock-pin slew 56.6 ps (limit 60) | third pass, 50f108d |
| Input slew | 320 ps (cell limit) | worst signal pin 258.6 ps at SS; every clock pin within its limit | third pass, 50f108d |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | third pass (bench), 50f108d |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | third pass (bench), 50f108d |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), 5af6c51 |
| Outline | 2:1, long side west to east, die area 56,800 to 57,320 um2 | die 338.58 x 169.29 um (57,318 um2), core 334.26 x 164.97 um | third pass, 50f108d |
| Utilization incl. spares and macros | 54% (own check: at most 55%) | 54.83% (cells 11,274 um2 with taps, macros 18,960 um2, core 55,143 um2); 55.05% before the third pass removed 1,647 hold buffers | own floorplan check, third pass, 50f108d |
| Spare cells | 2 to 3% of cell area | 98 groups, 2.36% of the final cell area (258.6 um2) | own floorplan check, third pass, 50f108d |
| Scan | 10 balanced chains | 10 chains of 840 or 841 flops, 8,408 scan flops; shift simulation of every chain passes (1,041 cycles) | own checks, third pass, 50f108d |
| Standard cells | about 50,000 | 82,297 placed, taps included (planned size corrected in the specification); 70,308 synthesized | third pass, 50f108d |
| SLVT share | <= 32% of cells | 12.9% of 82,297 cells, taps and fill aside | own floorplan check, third pass, 50f108d |
| Static IR drop | <= 2% per rail | VDD 5.11 mV (0.73%), VSS 6.29 mV (0.90%) (sign-off, bump feed points, workload power 140.6 mW); own share analysis at 0.5 toggles a cycle: VDD 6.90 mV (0.99%), VSS 6.64 mV (0.95%), every share within its budget (rails and ties 2.39 and 2.02 mV against 2.9) | third pass and own IR shares, 50f108d |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (386,065 um), supply mesh on M8 and M9 | third pass, 50f108d |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the windows that the deck ran on (115,290 in the rules that stock blocks also break, not judged); LVS passes; router violations 0 | third pass, 50f108d |
| RTL against the final netlist | every register proved | 8,216 registers, all next states, clocks and resets proved | third pass, 50f108d |
| Bench, coverage, mutants, gate-level bench | pass | pass; lines 99.9%, branches 99.1%, mutants 96.7% (control 85.0%), 4 survivors, all covered by own proofs (`make formal`); bench passes on the synthesized and final netlists | third pass, 50f108d |

The latency constant is D = 1,086 cycles: the first averaged beat of a
position leaves 1,086 cycles after the final repeat's first beat is on the
input port, for every bin and position. A scan controller counts it from
the cycle in which it presents that beat with `in_valid` high.

## Status

Both revisions give SIGNOFF PASS on layouts built stage by stage with the
make targets; the design is not released (see Open). The base (stepping
A), on the layout of 50f108d, ends

    SIGNOFF PASS stockerau_avg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its figures are recorded in `runs/signoff.csv`. Every own check passes
on the same layout (`make own-checks`): the floorplan and scan check (18
of 18), the scan shift simulation, the four-state simulation, the IR
shares, the proofs and the turnaround measurement. Setup at SS is +13.0 ps
and hold at FF +8.2 ps, above the +10 and +5 ps that the design review
asks of the base for stepping B. Stepping B, on the layout of 47389e7,
ends

    SIGNOFF PASS stockerau_avg_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs are recorded in `runs/signoff.csv`, and `signoff/pending` is
empty.

Stepping B is signed off on layouts built stage by stage (record
"Stepping B on the signed-off base"): its first full route failed
`electrical` (an AO22x1 spare drove the saturation flag's set term over
190 um) and `goals` (the ID bit's tie-low, with its output open, left the
netlist); two spare repeaters and a spare input as the tie's load fixed
both. Routing the whole layout again took hold at FF from +8.2 to
+3.1 ps. `make views` built every view of both revisions (2 min 30 s
each on 2 sessions at a time) from those layouts.

Open:

* Release 1.0 is not made. `signoff run --release` passes on both
  revisions' layouts as built stage by stage (runs "Release bars, base":
  `SIGNOFF PASS stockerau_avg: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults`, and "Release bars, stepping B":
  `SIGNOFF PASS stockerau_avg_b: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`, both at 8d9684f, the record check within 2%
  of `runs/signoff.csv`), but the release asks for them after one clean
  `make signoff`, which has not run.
* `make signoff` was not run end to end from a clean checkout: the layout
  was built stage by stage with the same make targets and thread counts.
  From the stage times in the records, synthesis to the trimmed third
  pass takes about 4 h 30 min on this machine, and the whole target with
  both stepping-B layouts routed in full and both sign-offs about 7 h 30
  min (an estimate, not a run): more than a session allows, so the five
  full reroutes need to become fewer before a release run.
* The clock tree misses the review's aims after routing (leaf spread
  86 ps at global route against 60, insertion 416 ps at SS against 400,
  port registers 35.8 ps from the mean against 30); sign-off's port-skew
  limit of 50 ps is met.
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
| `make eco` | on the routed database with its extracted parasitics, three passes each routed again: slow paths swapped to SLVT, hold repaired and clock nets over the slew limit split; the same once more; hold buffers that the routed layout doesn't need removed and clock buffers moved onto the SRAM channels' straps. Then a threshold-voltage trim (slew drivers to SLVT, short hold paths to slower masters) with no new wires, the final report and the GDS |
| `make layout` | placement to the GDS after the ECO |
| `make signoff` | the layout from a clean build, `signoff run` in full, then the own checks (hours, outside CI) |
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
| `make stepb1`, `stepb` | stepping B's metal-only changes on the base's final database, one and both, with their routes, reports and GDS |
| `make xor` | every layer below M1 of each stepping-B GDS against the base's |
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
