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
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 | +1.4 ps (func SS); TT +223.1 ps, FF +260.7 ps; shift +4.76 ns | sign-off of the second layout, af6543e |
| Hold at SS, TT and FF, both modes | >= 0 | -24.6 ps SS, -22.2 ps TT, -24.2 ps FF before the hold ECO (16, 60 and 172 endpoints at input ports and between the clocks) | sign-off of the second layout, af6543e |
| Clocks at port registers | 5% of the period | port skew 45.6 ps; tree latency 531 ps, skew 129 ps, clock slew 30 ps | sign-off of the second layout, af6543e |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | bench workload, b27b15f |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | bench, b27b15f |
| Phase turnaround | <= 48 cycles | 48 (cycle 1,030 to 1,078) | specification schedule |
| Outline | 2:1, long side west to east | die 338.58 x 169.29 um, core 334.26 x 164.97 um | second layout, af6543e |
| Utilization incl. spares and macros | 54% | 54.4% (cells 10,716 um2, macros 18,960 um2, core 55,143 um2) | sign-off of the second layout, af6543e |
| Spare cells | 2 to 3% of cell area | 99 groups, 1,881 gates and flops with 594 tie cells, 261.3 um2: 2.60% of the cell area at creation, 2.44% of the final 10,716 um2 | second layout, af6543e |
| Scan | 10 balanced chains | 10 chains of 847 or 848 flops | second layout, af6543e |
| Standard cells | about 50,000 | 89,821 placed, taps included (planned size corrected in the specification); 71,004 synthesized | second layout, af6543e |
| SLVT share | <= 32% of cells | 10.9% of 79,319 cells, taps and fillers aside (own floorplan check, 18 of 18 items pass) | second layout, af6543e |
| Static IR drop | <= 2% per rail | 9.92 mV, 1.42% (sign-off, bump feed points, workload power) | sign-off of the second layout, af6543e |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7, supply mesh on M8 and M9 | sign-off of the second layout, af6543e |
| DRC, LVS | clean | DRC 0 markers in judged rules on 116 of 578 windows; LVS passes | sign-off of the second layout, af6543e |
| Bench, coverage, mutants | pass | pass; lines 99.9%, branches 99.0%, mutants 96.7% (control 85.0%), 4 survivors | sign-off of the second layout, af6543e |

The latency constant is D = 1,086 cycles: the first averaged beat of a
position leaves 1,086 cycles after the final repeat's first beat is on the
input port, for every bin and position.

## Status

The design is not signed off. The RTL is frozen (b27b15f). The design has
been taken to GDS twice and signed off in full, in both modes and at every
corner (records in `runs/`). On the second layout, sign-off fails only in
hold, in the RTL comparison and in its record of figures:

    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: rtl, slack, record

Setup is met at every corner in both modes (+1.4 ps at SS), and DRC, LVS,
routing, the supply grid, IR drop, clocks, crossings, equivalence, the bench
on both netlists, coverage and mutants pass. The hold misses are repaired by
`make eco` on the routed database; its sign-off had not finished at this
commit.

Open:

* Hold before the ECO: -24.6 ps at SS, -22.2 ps at TT and -24.2 ps at FF, at
  input ports into their first registers and on a few paths between the
  clocks. The flow met them by 10 ps at global route; the ECO repairs them
  with the extracted parasitics (record "Hold ECO").
* `rtl`: 306 of 8,519 registers of the final netlist are not proved against
  the RTL (16 differ, 290 unmatched), where synthesis removed or merged
  registers of the rotation CORDIC's constant start and renamed the
  averager's scale copies, the estimator's lane sums and the previous-A-scan
  reader's data. Equivalence with the synthesized netlist and the bench on
  both netlists pass. The cause is not traced in full. It stands in
  `signoff/pending`.
* `record`: `runs/signoff.csv` is written with `--record` from the run that
  the figures come from, which is the ECO layout's.
* Setup at SS has 1.4 ps of margin on the second layout.
* The rotation CORDIC's first two iterations hold registers whose values are
  fixed by its constant start vector; rewriting them as direction bits would
  remove them, but needs an RTL change after the freeze with the rtl check's
  report as its reason.
* Hand-off views (LEF, Liberty) have no make target yet, and stepping B is
  not built.
* Four mutants survive the bench; `doc/verification.rst` gives the reason
  for each, and none is proved.

The project's own checks (scan shift simulation through every chain, the
floorplan and scan targets, the four-state simulation, the IR shares and
the spare map) run in `make own-checks` on the final layout. The SDC sets
no clock slew limit, so there is no own clock-slew check; sign-off's clock
check reads 30 ps of clock-pin slew.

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
| `make ir-shares` | static drop by share of the budget on the final database |
| `make spare-map` | the spare cells of the final database, by name, master and place |
| `make ci` | all that CI runs |

Tools needed, all installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end),
Verilator 5, Icarus Verilog and KLayout. `build/` holds every result and is
not committed.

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
| `tb/` | top-level testbench and the simulation models of the SRAM macros |
| `tests/cases/` | test inputs written for this project |
| `flow/` | ORFS configuration, constraints by mode and the flow's Tcl hooks, the ECO |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, four-state simulation, IR shares) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | table of runs, records of the runs that decided something, layout pictures, the spare-cell map |
