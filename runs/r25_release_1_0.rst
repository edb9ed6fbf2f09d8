Release 1.0: make signoff from a clean checkout, both revisions signed off
==========================================================================

Runs "Release build 2" (``make signoff`` in a fresh clone of c651911 with
an empty ``build/``), "Release 1.0, base" and "Release 1.0, stepping B"
(``signoff run --release`` of each revision on that build, at 6c7b77d).

What changed since the run "Release build"
------------------------------------------

The two failures of the first clean build ("Release build: make signoff
from a clean checkout") had fixes in 0e9b555, tried in ECO sessions only:

- the first ECO pass gives a copy of its driver to the slower half of a
  leaf clock net whose register clock pins exceed 58 ps at SS (sign-off's
  ``clocks`` failed at 60.49 ps at TT on ``clknet_leaf_30_clk_regs``);
- the second ECO pass lets a channel clock buffer take a place on the
  SRAM channel's straps up to two rows from its own (three buffers found no
  place, and the own IR share of rails and ties failed).

No other source changed: c651911 differs from 4fe11b9 in the ECO scripts,
the README and ``runs/`` only.

Release build 2
---------------

``git clone`` of c651911 into a new folder, an empty ``build/``, then
``make signoff`` under ``/usr/bin/time`` (started 17:35:08, exit status 0
after 3 h 56 min 24 s; peak resident memory 38.8 GB, in a detailed route).
Step times are read from the logs' times.

=========================================  ========  ===========================================
Step                                       Minutes   Note
=========================================  ========  ===========================================
synthesis, floorplan, placement             14
clock tree                                   7
global route                                13
detailed route                              35        0 violations
fill, report, GDS                            5
first ECO pass and its route                43        7 SLVT swaps, 992 cells added;
                                                      ``clknet_leaf_30_clk_regs``: 15 of its
                                                      loads (up to 66.9 ps at SS) moved to
                                                      ``clock_split_0``
report                                       4
second ECO pass and its route               29        60 hold buffers removed (4.4 um2), 75
                                                      SLVT swaps, 116 hold buffers added, 39
                                                      clock buffers moved (all found a place),
                                                      90 cells moved in all
report, trim, report, GDS, picture           9        trim: 0 drivers for slew, 7 cells for hold
base sign-off, own checks, stepping B's     20        side by side
RTL, synthesis, change 1's logic checks
stepping B: both changes, full route        29        detailed route 27 min, peak 37.9 GB,
                                                      0 violations
report, GDS                                  4
stepping B's sign-off                       23
XOR, spare count                             5
**total**                                  **236**    17:35:08 to 21:31:32
=========================================  ========  ===========================================

Base (run "Release build 2, base", ``signoff run --record``)::

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's home, as in
CI; ``record`` has nothing to compare against while it records.)

==============================  ==========================================
Figure                          Release build 2, base
==============================  ==========================================
setup, func                     +20.9 ps SS, +217.5 TT, +274.6 FF
setup, shift                    +4.848 ns SS, +4.860 TT, +4.853 FF
hold, func and shift            +9.4 ps SS, +8.9 TT, +7.6 FF
clock-pin slew at TT            49.4 ps (limit 60), 0 of 8,413 pins over
port registers, core_clk, SS    24.4 ps from the mean arrival in func
                                (limit 50), 28.4 ps in shift (limit 500)
core clock mean arrival         412 ps SS, 329 ps TT, 286 ps FF
IR (sign-off, workload)         VDD 4.47 mV (0.64%) at
                                ``clkbuf_leaf_109_clk_regs``, VSS
                                6.28 mV (0.90%) at
                                ``u_turnaround.u_log.u_ram``; power
                                141.2 mW
cells                           81,924 placed, 70,308 synthesized
cell area, utilization          10,948 um2, 54.79%
wire                            387,089 um, 734,275 vias, router 0
DRC                             0 judged (112,181 stock-block markers)
==============================  ==========================================

The worst setup path at SS runs inside the estimator's product
(``u_estimator.lane[0].u_product.im_rows[38]`` to ``im[31]``); the worst
hold path at FF is a scan shift path, ``u_averager.coherent[31]`` to the
scan input of ``u_averager.previous_word[58]``.

Own checks on the same layout: floorplan and scan 18 of 18 (utilization
54.79%, spares 2.36% of the cell area, SLVT 13.9% of 81,924 cells, 10
chains of 840 or 841 flops), scan shift simulation (10 chains, 1,041
cycles), four-state simulation, the proofs (the three that must fail on
their planted faults fail) and the turnaround measurement (48 cycles in
every A-scan of the ten bench runs) pass. IR shares, in mV at 0.5 toggles
a cycle:

========  ===============  ==========  ===============  ======
Rail      mesh and bumps   via stacks  rails and ties   total
========  ===============  ==========  ===============  ======
VDD       4.55             1.28        2.64             6.56
VSS       6.22             1.99        2.66             7.13
budget    9.00             2.10        2.90             14.00
========  ===============  ==========  ===============  ======

Every share passes; rails and ties stood at 4.36 and 2.97 mV in the run
"Release build", where three channel clock buffers had no place on the
straps.

The project's clock report (``flow/scripts/clock_report.tcl``, in the
flow's own multi-corner sessions) in the same run:

===============================  ==============  ==============
core_clk at SS                   after the tree  global route
===============================  ==============  ==============
mean leaf arrival                478.3 ps        499.9 ps
register leaves                  461.8 to        470.7 to
                                 518.2 ps        549.6 ps
register-leaf spread             56.4 ps         79.0 ps
furthest port register           31.7 ps         34.7 ps
===============================  ==============  ==============

The same report on the routed layouts with their extracted parasitics
(``make clock-report``, new with this record; run "Release 1.0, clock
report", 1 min each, on the build of this run):

===============================  ==============  ==============
core_clk at SS                   base            stepping B
===============================  ==============  ==============
mean leaf arrival                412.0 ps        412.6 ps
register leaves                  392.6 to        394.8 to
                                 447.6 ps        447.1 ps
register-leaf spread             54.9 ps         52.3 ps
furthest port register           24.4 ps         23.1 ps
===============================  ==============  ==============

At FF the base's register leaves span 46.2 ps around a mean of 275.0 ps.
The mean arrival and the port figure equal sign-off's (412 ps, 24.4 ps),
and the spread equals sign-off's ``clock_skew_ns`` figure (54.9 ps). On
the routed layout, then, the review's aims for the tree (finding 3) are
met for the register-leaf spread (within 60 ps) and the port registers
(within 30 ps), and missed by 12 ps for the insertion delay (400 ps at
SS). The spread at global route (79.0 ps) is an estimate on the global
router's wires; the detailed route and the ECO passes' clock-net split
and buffer moves bring it back to 54.9 ps.

Stepping B (run "Release build 2, stepping B", ``signoff run --record``)::

    SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

========================  ===========================================
Figure                    Release build 2, stepping B
========================  ===========================================
setup, func               +21.0 ps SS, +214.7 TT, +274.1 FF
setup, shift              +4.846 ns SS, +4.857 TT, +4.851 FF
hold, func and shift      +14.9 ps SS, +9.2 TT, +8.3 FF
clock-pin slew at TT      48.1 ps, 0 of 8,413 pins over
port registers (func SS)  23.1 ps from the mean arrival
goals                     9 of 9: A-scan interval 1,040, latency 1,086,
                          spread 0, die area 57,318 um2, cells added,
                          removed, resized and moved 0
frozen                    7 of 7 (base layers, placement, ports, pins,
                          pin order, outline, clock tree: 0 changes)
IR (sign-off)             VDD 4.48 mV, VSS 6.28 mV (0.90%)
wire                      387,518 um, 736,060 vias, router 0
DRC                       0 judged (112,527 stock-block markers)
========================  ===========================================

Equivalence and ``rtl`` against the patched RTL, LVS, bench, coverage,
mutants and gate-level simulation pass. Change 1 alone (``--only logic`` on
its unrouted database, run "Release build 2, change 1")::

    SIGNOFF PARTIAL stockerau_avg_b (not signed off): 6 passed; not run: ...

(size, structure, crossings, frozen, equiv and rtl pass; PARTIAL because
``--only`` leaves the other checks out.)

Spare gates (``stepb-spares``, at most 30 each):

===================  =====  =====================================================
Change               Gates  Names
===================  =====  =====================================================
phase clear          1      ``spare_g004_nor2_0``
saturation flag      9      ``spare_g018_mux2_0``, ``spare_g015_buf_0``,
                            ``spare_g011_buf_0``, ``spare_g000_flop_0``,
                            ``spare_g000_mux2_0``, ``spare_g000_aoi22_0``,
                            ``spare_g000_nand2_0``, ``spare_g000_nor2_0``,
                            ``spare_g000_mux2_1``
===================  =====  =====================================================

XOR of every layer below M1, stepping B's GDS against the base's
(``scripts/xor_base_layers.py``)::

    xor: PASS, 17 base layers and 19660699 shapes equal

Recording and release
---------------------

``runs/signoff.csv`` in 6c7b77d holds the rows that ``--record`` wrote in
this run (base and stepping B), ``runs/spare_cells.csv`` is ``make
spare-map``'s output from this base, and the layout pictures are this run's.
6c7b77d's sources are c651911's.

``signoff run --release`` of each revision then ran from the project's
home at 6c7b77d on this build (``build/`` linked to the clone's), where
``lock`` and ``record`` apply (21:36 to 21:55, the two side by side):

Run "Release 1.0, base"::

    SIGNOFF PASS stockerau_avg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run "Release 1.0, stepping B"::

    SIGNOFF PASS stockerau_avg_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` (19 of 19 figures within 2% of ``runs/signoff.csv``)
pass in both. The figures are those of the build's own runs.

``make views VIEWS_JOBS=2`` on the same build (run "Release 1.0, views")
then wrote the twelve views of each revision (GDS, LEF, Liberty and SPEF
at SS, TT and FF, the netlist with and without the physical cells, the SDC
of each mode) in 4 min 47 s, peak 1.4 GB.
