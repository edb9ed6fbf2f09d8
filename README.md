# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/layout_routed.png)

## Revisions

Release 1.0 is commit 6c7b77d (no tag is kept; `git tag v1.0 6c7b77d` makes one): the sources of c651911 with the sign-off
records of their clean build. One `make signoff` from a fresh clone of
c651911 with an empty `build/` (run "Release build 2", 3 h 56 min) built
both revisions to GDS with their ECOs and signed both off; `signoff run
--release` then passed on each (runs "Release 1.0, base" and "Release 1.0,
stepping B", at 6c7b77d on that build).

| Revision | Verdict | Worst setup, hold (ps) | Spare gates used | Base-layer XOR | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Base (stepping A) | SIGNOFF PASS (27 passed in the build; 29 passed with `--release`) | +20.9 (func SS), +7.6 (FF) | none | reference | release build 2, base; c651911 (release 1.0: 6c7b77d) |
| Stepping B | SIGNOFF PASS (28 passed in the build; 30 passed with `--release`); no cell added, removed, resized or moved | +21.0 (func SS), +8.3 (FF) | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,660,699 shapes equal | release build 2, stepping B; c651911 (release 1.0: 6c7b77d) |

## Targets and results

Figures are from the runs named (records in `runs/`), on the RTL and flow of
the commit given. SRAM figures rest on the typical-only fakeram views and
are estimates. "Release build 2" is `make signoff` in a fresh clone of
c651911 with an empty `build/`: synthesis to GDS, two ECO passes (SLVT
swaps, hold repair and clock-net splits; hold repair, hold-buffer removal
and clock buffers onto the SRAM channels' straps) and a threshold-voltage
trim, then `signoff run` in full with `--record` and the own checks
(record "Release 1.0: make signoff from a clean checkout, both revisions
signed off").

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 (the review's aim for stepping B: +10 ps) | +20.9 ps (func SS); TT +217.5 ps, FF +274.6 ps; shift +4.85 ns at every corner | release build 2, c651911 |
| Hold at SS, TT and FF, both modes | >= 0 (the review's aim for stepping B: +5 ps at FF) | +9.4 ps SS, +8.9 ps TT, +7.6 ps FF in both modes | release build 2, c651911 |
| Clocks at port registers | 5% of the period (50 ps) in func | port skew 24.4 ps at SS in func (28.4 ps in shift, against 500 ps); core clock mean arrival 412 ps at SS, register-leaf spread 54.9 ps (review's aims: 400 ps, 60 ps) | release build 2 and `make clock-report` on it, c651911 |
| Clock-pin slew at TT (sign-off's ASAP7 limit) | 60 ps | 49.4 ps, 0 of 8,413 pins over | release build 2, c651911 |
| Input slew | 320 ps (cell limit) | worst signal pin 259.1 ps at SS | release build 2, c651911 |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | release build 2 (bench), c651911 |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | release build 2 (bench), c651911 |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), release build 2, c651911 |
| Outline | 2:1, long side west to east, die area 56,800 to 57,320 um2 | die 338.58 x 169.29 um (57,318 um2), core 334.26 x 164.97 um | release build 2, c651911 |
| Utilization incl. spares and macros | 54% (own check: at most 55%) | 54.79% (cells 11,254 um2 with taps, macros 18,960 um2, core 55,143 um2) | own floorplan check, release build 2, c651911 |
| Spare cells | 2 to 3% of cell area | 98 groups, 2.36% of the final cell area (258.6 um2) | own floorplan check, release build 2, c651911 |
| Scan | 10 balanced chains | 10 chains of 840 or 841 flops, 8,408 scan flops; shift simulation of every chain passes (1,041 cycles) | own checks, release build 2, c651911 |
| Standard cells | about 50,000 | 81,924 placed, taps included (planned size corrected in the specification); 70,308 synthesized | release build 2, c651911 |
| SLVT share | <= 32% of cells | 13.9% of 81,924 cells, taps and fill aside | own floorplan check, release build 2, c651911 |
| Static IR drop | <= 2% per rail | VDD 4.47 mV (0.64%), VSS 6.28 mV (0.90%) (sign-off, bump feed points, workload power 141.2 mW); own share analysis at 0.5 toggles a cycle, every share within its budget: mesh and bumps 4.55 / 6.22 mV (9.0), via stacks 1.28 / 1.99 mV (2.1), rails and ties 2.64 / 2.66 mV (2.9), total 6.56 / 7.13 mV (14.0) on VDD / VSS | release build 2 and own IR shares, c651911 |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (387,089 um), supply mesh on M8 and M9 | release build 2, c651911 |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the windows that the deck ran on (112,181 in the rules that stock blocks also break, not judged); LVS passes; router violations 0 | release build 2, c651911 |
| RTL against the final netlist | every register proved | 8,412 registers' next states, 8,222 clocks and resets proved | release build 2, c651911 |
| Bench, coverage, mutants, gate-level bench | pass | pass; lines 99.9%, branches 99.1%, mutants 96.7% (control 85.0%), 4 survivors, all covered by own proofs (`make formal`); bench passes on the synthesized and final netlists | release build 2, c651911 |

The latency constant is D = 1,086 cycles: the first averaged beat of a
position leaves 1,086 cycles after the final repeat's first beat is on the
input port, for every bin and position. A scan controller counts it from
the cycle in which it presents that beat with `in_valid` high.

## Status

Signed off. `make signoff` from a fresh clone of c651911 with an empty
`build/` (run "Release build 2", 3 h 56 min 24 s on this machine, exit
status 0) built the base and stepping B to GDS with their ECOs and ran
both sign-offs with `--record`, the own checks, change 1's logic checks,
the XOR and the spare count:

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(`lock` is not applicable in a clone outside the project's home, and
`record` has nothing to compare against while it records.) The own
checks pass on the same layout: floorplan and scan 18 of 18, scan shift
simulation, four-state simulation, the proofs, the turnaround measurement
and the IR shares. Change 1 alone passes its logic checks (size,
structure, crossings, frozen, equiv, rtl), each change uses at most 30
spare gates (1 and 9), and the XOR of every layer below M1 is empty.

`signoff run --release` then ran on each revision from the project's home
at 6c7b77d, on that build (`build/` linked to the clone's), where `lock`
and `record` apply (runs "Release 1.0, base" and "Release 1.0, stepping
B"):

    SIGNOFF PASS stockerau_avg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stockerau_avg_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

`make views` built every view of both revisions from that build (4 min 47 s
with two sessions at a time, run "Release 1.0, views": GDS, LEF, Liberty
and SPEF at SS, TT and FF, the netlist with and without the physical cells,
and the SDC of each mode, twelve views of each revision in `build/views/A`
and `build/views/B`; no session needed more than 1.4 GB).

`signoff/pending` is empty.

Open, or noticed and left:

* The core clock's insertion delay misses the review's aim of 400 ps at
  SS by 12 ps: the project's clock report on the routed base (`make
  clock-report`, run "Release 1.0, clock report") gives a mean leaf
  arrival of 412.0 ps, as sign-off does. Its other aims are met there:
  register leaves from 392.6 to 447.6 ps (spread 54.9 ps, aim 60 ps) and
  port registers within 24.4 ps of the mean (aim 30 ps). At global route
  the same report estimated a spread of 79.0 ps.
* Four mutants survive the bench, as sign-off counts them. The two
  turnaround clock-gate mutants are caught by an own proof, and the other
  two are proved not to reach a port (`make formal`, see
  `doc/verification.rst`).
* Layouts built stage by stage in earlier sessions passed sign-off too
  (base: run "Closure sign-off, third pass", 50f108d; stepping B: run
  "Stepping B sign-off", 47389e7), but they do not come from one commit;
  the first clean build (run "Release build", 4fe11b9) failed `clocks`
  on both revisions and the IR share of rails and ties on the base, and
  led to the ECO fixes of 0e9b555.
* Hold slack at FF is +7.6 ps on the base and +8.3 ps on stepping B: the
  review's +5 ps holds, with little left for a further metal-only change.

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
| `make signoff` | the layout from a clean build, `signoff run` in full with `--record`, the own checks and stepping B's preparation side by side, then stepping B with its own recorded sign-off, the XOR and the spare count (3 h 56 min on this machine in the run "Release build 2", outside CI) |
| `make own-checks` | the own checks on the final layout |
| `make flow-ci` | the flow through global placement with its checks |
| `make early` | sign-off's early check on the placed database |
| `make check-floorplan-placed`, `check-floorplan` | the floorplan and scan targets on the placed or final database |
| `make scan-shift-sim` | a shift through every chain of the final netlist |
| `make four-state` | four-state simulation in Icarus: no control output unknown after reset |
| `make formal` | the proofs in `formal/` (turnaround clock gates and log reads, input due spacing, register window) |
| `make turnaround` | the bench on the RTL with the turnaround monitor bound in |
| `make ir-shares` | static drop by share of the budget on the final database |
| `make clock-report` | the project's clock report (mean leaf arrivals, register-leaf spread, port registers, slack at both corners) on the final database and its parasitics; `CLOCK_REPORT_SOURCE` names another variant's results |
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
copy from the signed-off base of run "Release build 2" (2,450 cells: 1,862 gates and flops and 588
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
