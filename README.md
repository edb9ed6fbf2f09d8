# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![placed layout](runs/layout_placed.png)

## Targets and results

Figures are from the runs named, on the RTL and flow of the commit given.
Timing before the clock tree uses ideal clocks. Items with no figure have not
been run yet.

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, WNS >= 0 | WNS -54.2 ps, TNS -1,324.6 ps after global route (-6.2 ps after placement with ideal clocks) | first global route, bf97903 |
| Hold at FF | >= 0 | WNS 9.8 ps after global route | first global route, bf97903 |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | bench workload, 61e55c3 |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | bench, 61e55c3 |
| Phase turnaround | <= 48 cycles | 48 (cycle 1,030 to 1,078) | specification schedule |
| Outline | 2:1, long side west to east | die 338.58 x 169.29 um | first placement, 61e55c3 |
| Utilization incl. spares and macros | 54% | 54.1% after global route | first global route, bf97903 |
| Spare cells | 2 to 3% of cell area | 2.54% after placement | placement of bf97903 |
| Scan | 10 balanced chains | 10 chains of 809 or 810 flops | first placement, 61e55c3 |
| Standard cells | about 50,000 | 89,049 after global route, taps included (planned size corrected in the specification) | first global route, bf97903 |
| SLVT share | <= 32% of cells | 14.7% after global route | first global route, bf97903 |
| Static IR drop | <= 2% per rail | own share analysis after the tree, uniform activity: 0.51% VDD, 1.19% VSS (VSS mesh share over its own budget); sign-off not run | static IR drop by share, 6803e2d |
| Signal and supply layers | M1 to M7, M8 and M9 | M2 to M7 routing, M8 and M9 mesh (settings) | floorplan check |
| Bench, coverage, mutants | pass | pass; coverage 3 of 3 items, mutants 2 of 2 items with 5 survivors | sign-off function checks, this commit's bench |

## Status

The design is not signed off. The full-size RTL, the reference model and
the testbench are complete, and the design is synthesized, placed, clocked
and globally routed on the planned floorplan at 1.0 GHz. Sign-off's function
checks (lock, design, bench, coverage, mutants), size, the gate-level
simulation of the synthesized netlist and the early check on the placed
database pass. The figures above come from the commits named, whose RTL is
that of 61e55c3.

Open:

* Detailed routing, GDS and the whole sign-off run have not been done.
* Setup misses by 54.2 ps after global route, in the averager's 1/N products
  behind the scale register. Repair by the tools has reached its limit
  there, and the next RTL change is to split the product over one more stage
  or to replicate the scale register.
* The VSS mesh and bump share of the IR budget is over its own 7.0 mV by
  0.95 mV in the project's share analysis, because of the VSS bump pattern.
* Five mutants survive the bench. The verification document lists them
  with the reason each is not seen at the ports; none is proved.
* The RTL is not frozen yet.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint and supply checks, sign-off's
early check on the placed database, and the project's floorplan and scan
check, and the four-state simulation. It takes about 20 minutes.

| Target | What it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL, through sign-off |
| `make synth`, `make floorplan`, `make place` | the flow, one stage at a time |
| `make flow-ci` | the flow through global placement with its checks |
| `make early` | sign-off's early check on the placed database |
| `make check-floorplan-placed` | the floorplan and scan targets on the placed database |
| `make four-state` | four-state simulation in Icarus: no control output unknown after reset |
| `make ci` | all of the above that CI runs |

Tools needed, all installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end),
Verilator 5, Icarus Verilog and KLayout. `build/` holds every result and is
not committed.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `stockerau_avg` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench and the simulation models of the SRAM macros |
| `tests/cases/` | test inputs written for this project |
| `flow/` | ORFS configuration, constraints by mode and the flow's Tcl hooks |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and records of the runs that decided something |
