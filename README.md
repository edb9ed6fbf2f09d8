# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/layout_routed.png)

## Targets and results

Figures are from the runs named (records in `runs/`), on the RTL and flow of
the commit given. SRAM figures rest on the typical-only fakeram views and
are estimates.

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 | +0.5 ps (func SS); TT +230.2 ps, FF +269.9 ps; shift +4.75 ns | final sign-off (ECO layout), af6543e |
| Hold at SS, TT and FF, both modes | >= 0 | +20.9 ps SS, +13.7 ps TT, +3.8 ps FF (-24.6 ps before the hold ECO) | final sign-off (ECO layout), af6543e |
| Clocks at port registers | 5% of the period | port skew 44.6 ps; tree latency 531 ps, skew 129 ps, clock-pin slew 30 ps | final sign-off (ECO layout), af6543e |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | bench workload, b27b15f |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | bench, b27b15f |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), 5af6c51 |
| Outline | 2:1, long side west to east | die 338.58 x 169.29 um, core 334.26 x 164.97 um | second layout, af6543e |
| Utilization incl. spares and macros | 54% | 54.47% (cells 11,074 um2 with taps, macros 18,960 um2, core 55,143 um2) | own floorplan check on the ECO layout, af6543e |
| Spare cells | 2 to 3% of cell area | 99 groups, 1,881 gates and flops with 594 tie cells, 261.3 um2: 2.60% of the cell area at creation, 2.43% of the final 11,074 um2 | own floorplan check on the ECO layout, af6543e |
| Scan | 10 balanced chains | 10 chains of 847 or 848 flops | second layout, af6543e |
| Standard cells | about 50,000 | 90,528 placed, taps included (planned size corrected in the specification); 71,004 synthesized | ECO layout, af6543e |
| SLVT share | <= 32% of cells | 10.8% of 80,026 cells, taps and fillers aside (own floorplan check, 18 of 18 items pass) | own floorplan check on the ECO layout, af6543e |
| Static IR drop | <= 2% per rail | 9.94 mV, 1.42% (sign-off, bump feed points, workload power 139.8 mW); own share analysis at 0.5 toggles a cycle: VDD 0.78%, VSS 1.68%, VSS shares over their own budgets | final sign-off and own IR shares (ECO layout), af6543e |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (390,818 um), supply mesh on M8 and M9 | final sign-off (ECO layout), af6543e |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the 116 of 578 windows that the deck ran on (94,448 in the 19 rules that stock blocks also break, not judged); LVS passes | final sign-off (ECO layout), af6543e |
| Bench, coverage, mutants, gate-level bench | pass | pass; lines 99.9%, branches 99.0%, mutants 96.7% (control 85.0%), 4 survivors, all covered by own proofs (`make formal`); bench passes on the synthesized and final netlists | final sign-off (ECO layout), af6543e |

The latency constant is D = 1,086 cycles: the first averaged beat of a
position leaves 1,086 cycles after the final repeat's first beat is on the
input port, for every bin and position.

## Status

The design is not signed off. The RTL is frozen (b27b15f). The design has
been taken to GDS twice and signed off in full, in both modes and at every
corner, and the second layout has had its hold ECO (records in `runs/`,
the last three being "Sign-off of the second layout", "Hold ECO" and
"Final sign-off").

The last run, on the ECO layout, ends

    SIGNOFF OPEN stockerau_avg (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at SS, TT and FF, and DRC, LVS,
routing, the supply grid, IR drop, clocks, crossings, constraints,
equivalence, the bench on the RTL and both netlists, coverage and mutants
pass. The only failing check is `rtl`, which stands in the pending list.
Its figures are recorded in `runs/signoff.csv`.

Open:

* `rtl`: 306 of 8,519 registers of the final netlist are not proved
  against the RTL (16 differ, 290 unmatched), where synthesis removed or
  merged registers of the rotation CORDIC's constant start and renamed the averager's scale copies, the estimator's lane sums
  and the previous-A-scan reader's data. Equivalence with the synthesized
  netlist and the bench on both netlists pass. The cause is not traced in
  full. It stands in `signoff/pending`.
* `ir-shares` (own check): on the ECO layout the VSS mesh and bumps take
  11.14 mV of their 9.0, the via stacks 3.60 of 2.1 (the seven-row stacks
  have fewer cuts) and the rails and ties 3.34 of 2.9, at a uniform 0.5
  toggles a cycle. The VSS total, 11.76 mV (1.68%), and sign-off's drop on
  the workload (1.42%) are within the 2% limit. It stands in
  `signoff/pending`.
* Setup at SS has 0.5 ps of margin and hold at FF 3.8 ps, and the port skew
  (44.6 ps) has 5.4 ps to the 5% limit.
* The rotation CORDIC's first two iterations hold registers whose values are
  fixed by its constant start vector; rewriting them as direction bits would
  remove them, but needs an RTL change after the freeze with the rtl check's
  report as its reason.
* The ECO routes the whole layout again (41 minutes), because routing only
  the changed nets stopped with pins that had no access point.
* Stepping B's layout is not built. Its RTL and bench are, as patches on
  copies of the sources (`make stepb-function`).
* Four mutants survive the bench, as sign-off counts them. The two
  turnaround clock-gate mutants are caught by an own proof, and the other
  two are proved not to reach a port (`make formal`, see
  `doc/verification.rst`).

The project's own checks ran on the ECO layout (`make own-checks`): the
floorplan and scan check passes 18 of 18 items, the scan shift simulation
shifts all ten chains of the final netlist (1,048 cycles), the four-state
simulation passes, and the IR share check fails as listed above. The SDC
sets no clock slew limit, so there is no own clock-slew check; sign-off's
clock check reads 30 ps of clock-pin slew. The design is flat, so there is
no hierarchy to time flat.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint and supply checks, sign-off's
early check on the placed database, the project's floorplan and scan check,
and the four-state simulation. It takes about 20 minutes.

| Target | What it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL, through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | the flow, one stage at a time |
| `make eco` | hold repair on the routed database with its extracted parasitics, then the final report and the GDS |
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
| `make ci` | all that CI runs |

Tools needed, all installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end),
SymbiYosys with ABC and Z3, Verilator 5, Icarus Verilog and KLayout.
`build/` holds every result and is not committed.

## Spare cells

The spare cells are placed after global placement, in 99 groups of 19
gates and flops with their tie cells: three NAND2, three NOR2, three
inverters, two each of AOI22, OAI22, AO22 and BUFx2, and two scan flops.
The groups are spread over the logic band, three of them at the running
phase register and three at the STATUS register, for the two stepping-B
changes. Their inputs are tied, and the spare flops are clocked and on the
scan chains. `make spare-map` writes the map (name, master and place of
every spare cell) from the final database to `build/dft/spare_cells.csv`;
the copy in `runs/spare_cells.csv` was written by it from the layout named
in the table above.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `stockerau_avg` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench, the simulation models of the SRAM macros and the turnaround monitor |
| `formal/` | SymbiYosys proofs of the turnaround, the input stage and the register window |
| `tests/cases/` | test inputs written for this project |
| `flow/` | ORFS configuration, constraints by mode and the flow's Tcl hooks, the ECO |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, four-state simulation, turnaround simulation, IR shares) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | table of runs, records of the runs that decided something, layout pictures, the spare-cell map |
