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
| Base (stepping A) | SIGNOFF FAIL (27 passed; failed: `electrical`, two scan-enable pins 0.27 ps over the 320 ps slew limit at SS) | +18.8 (func SS), +3.3 (FF) | none | reference | closure sign-off, second ECO pass, 9bb3ded |
| Stepping B | not signed off: on the closure base change 1 is built (1 spare gate) and passes its logic checks, and change 2 (7 spare gates) has no routed layout | - | 1 and 7 | empty for change 1 (17 layers) | record "Stepping B on the closure base", 32d5bf4 |

## Targets and results

Figures are from the runs named (records in `runs/`), on the RTL and flow of
the commit given. SRAM figures rest on the typical-only fakeram views and
are estimates. "Closure sign-off" is `signoff run
signoff/stockerau_avg.toml` in full on the layout of the closure rebuild
after one ECO pass (record "Closure layout"), whose RTL, flow and ECO are
those of 4284a80. "Second ECO pass" is the same run on that layout after
the two passes of `make eco` of 9bb3ded (clock-net split, then hold).

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 | +18.8 ps (func SS); TT +232.4 ps, FF +276.7 ps; shift +4.88 ns at every corner | second ECO pass, 9bb3ded |
| Hold at SS, TT and FF, both modes | >= 0 | +17.8 ps SS, +12.7 ps TT, +3.3 ps FF in both modes (+12.2, +5.7 and +6.7 ps after one pass, before the clock-net split) | second ECO pass, 9bb3ded |
| Clocks at port registers | 5% of the period (50 ps) in func | port skew 35.1 ps at SS in func (70.6 ps in shift, against 500 ps); tree latency 416 ps, skew 110 ps, clock-pin slew 53 ps | second ECO pass, 9bb3ded |
| Input slew | 320 ps (cell limit) | every clock pin within (339 ps at SS after one pass); two scan-enable pins at 320.27 ps at SS: fails | second ECO pass, 9bb3ded |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | second ECO pass (bench), 9bb3ded |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | second ECO pass (bench), 9bb3ded |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), 5af6c51 |
| Outline | 2:1, long side west to east, die area 56,800 to 57,320 um2 | die 338.58 x 169.29 um (57,318 um2), core 334.26 x 164.97 um | second ECO pass, 9bb3ded |
| Utilization incl. spares and macros | 54% (own check: at most 55%) | 55.05% (cells 11,394 um2 with taps, macros 18,960 um2, core 55,143 um2): fails the own ceiling by 0.05 points after the second pass's 1,156 hold buffers (54.89% after one pass) | own floorplan check, second ECO pass, 9bb3ded |
| Spare cells | 2 to 3% of cell area | 98 groups, 2.33% of the final cell area (258.6 um2) | own floorplan check, second ECO pass, 9bb3ded |
| Scan | 10 balanced chains | 10 chains of 840 or 841 flops, 8,408 scan flops; shift simulation of every chain passes (1,041 cycles) | own checks, second ECO pass, 9bb3ded |
| Standard cells | about 50,000 | 83,944 placed, taps included (82,787 after one ECO pass; planned size corrected in the specification); 70,308 synthesized | second ECO pass, 9bb3ded |
| SLVT share | <= 32% of cells | 12.7% of 83,944 cells, taps and fill aside | own floorplan check, second ECO pass, 9bb3ded |
| Static IR drop | <= 2% per rail | 7.46 mV, 1.07% (sign-off, bump feed points, workload power 140.7 mW); own share analysis at 0.5 toggles a cycle: VDD 6.97 mV (1.00%), VSS 7.39 mV (1.06%), with the rails-and-ties share over its own budget on both rails | second ECO pass and own IR shares, 9bb3ded |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (387,514 um), supply mesh on M8 and M9 | second ECO pass, 9bb3ded |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the windows that the deck ran on (113,076 in the rules that stock blocks also break, not judged); LVS passes; router violations 0 | second ECO pass, 9bb3ded |
| RTL against the final netlist | every register proved | 8,216 registers proved | second ECO pass, 9bb3ded |
| Bench, coverage, mutants, gate-level bench | pass | pass; lines 99.9%, branches 99.1%, mutants 96.7% (control 85.0%), 4 survivors, all covered by own proofs (`make formal`); bench passes on the synthesized and final netlists | second ECO pass, 9bb3ded |

The latency constant is D = 1,086 cycles: the first averaged beat of a
position leaves 1,086 cycles after the final repeat's first beat is on the
input port, for every bin and position. A scan controller counts it from
the cycle in which it presents that beat with `in_valid` high.

## Status

The design is not signed off. The RTL is frozen; its last change (41e083e
and the commits before it, record "RTL proof on the synthesized netlist")
took out every register that synthesis merged or held constant, with the
`rtl` check's report as the reason. The base was rebuilt from synthesis
with the new bump pattern, the designed clock trees, a 25 ps setup margin
and an ECO that swaps slow cells to SLVT, repairs hold with a 12 ps margin,
splits clock nets over the slew limit and repairs again in a second pass
(record "Closure layout"). Its sign-off ends

    SIGNOFF FAIL stockerau_avg (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at SS, TT and FF, and `rtl` proves
every register of the final netlist. Its figures are recorded in
`runs/signoff.csv`.

Open:

* `electrical`: two scan-enable pins of the rotator's product registers
  read 320.27 ps at SS against the 320 ps limit, on a net that the second
  ECO pass rerouted. Every clock pin is within its limit since the
  clock-net split (it was 339 ps at SS and 365 ps at FF). It stands in
  `signoff/pending`.
* Hold at FF is +3.3 ps, under the +5 ps that stepping B needs (setup at
  SS is +18.8 ps against its +10 ps).
* Utilization is 55.05%, over the own check's 55% ceiling, since the
  second ECO pass's hold buffers.
* `ir-shares` (own check): the rails-and-ties share is over its 2.9 mV on
  both rails at abutting BUFx24 clock buffers (VDD 4.48 mV, VSS 2.95 mV on
  the second ECO pass's layout). Both totals and sign-off's drop are within
  the 2% limit. The clock buffers need room of their own at the tree step.
* The clock tree missed its aims after routing: register leaves spread
  86 ps at global route (aim 60), insertion 453 ps at SS (aim 400), port
  registers 38 ps from the mean (aim 30). Sign-off's port skew is 34.0 ps
  after one ECO pass and 35.1 ps after two, against the 50 ps limit.
* Stepping B is not built on the closure base beyond change 1, and has no
  sign-off (record "Stepping B on the closure base").
* `make signoff` was not run end to end from a clean checkout: the closure
  layout was built stage by stage with the same make targets, about 5 hours
  with both ECO passes and the base's sign-off, before stepping B.
* Four mutants survive the bench, as sign-off counts them. The two
  turnaround clock-gate mutants are caught by an own proof, and the other
  two are proved not to reach a port (`make formal`, see
  `doc/verification.rst`).

The project's own checks ran on the second ECO pass's layout (`make
own-checks`): the floorplan and scan check passes 17 of 18 items and fails
utilization (55.05% against its 55% ceiling, after 1,156 hold buffers),
the scan shift simulation shifts all ten chains of the final netlist
(1,041 cycles), the four-state simulation, the proofs and the turnaround
measurement pass, and the IR share check fails on rails and ties (VDD
4.48 mV, VSS 2.95 mV against 2.9 mV; totals 6.97 mV, 1.00%, and 7.39 mV,
1.06%). The design is flat, so there is no hierarchy to time flat.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint and supply checks, sign-off's
early check on the placed database, the project's floorplan and scan check,
the four-state simulation, the proofs and the turnaround measurement. It
took 20 minutes in a fresh clone with an empty HOME.

| Target | What it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL, through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | the flow, one stage at a time |
| `make eco` | on the routed database with its extracted parasitics: clock nets over the slew limit split, slow paths swapped to SLVT, hold repaired; then the layout routed again if a cell changed, the final report and the GDS |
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
copy from the closure layout (2,450 cells: 1,862 gates and flops and 588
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
