Release build: make signoff from a clean checkout
=================================================

Runs "Second ECO pass, merged" (the new second pass tried on the
stage-built first pass), "Trim target trials" and "Release build"
(``make signoff`` in a fresh clone of 4fe11b9 with an empty ``build/``).

Two ECO passes
--------------

``make signoff`` with three full reroutes of the base and two of stepping B
was estimated at 7 h 30 min, more than a session. Two of them went:

- The second and third ECO passes are one. The second pass removes the
  hold buffers that keep too much slack, repairs hold on the first pass's
  routed parasitics (margin 12 ps, then the SLVT swaps for setup as in the
  first pass), moves the clock buffers of the SRAM channels onto their
  straps, legalizes new, swapped and displaced cells with the rest held,
  and the layout is routed once.
- Change 1 alone is judged by the logic checks only, which read the
  connectivity (``signoff run ... --only logic`` reads the synthesized
  netlist and the database). Its touched nets stay unrouted
  (``STEPB_ROUTE=none``); stepping B starts from that database and routes
  everything again, as before.
- ``make signoff`` runs the base's sign-off, the own checks and stepping
  B's patched RTL, synthesis and change 1's logic checks side by side, then
  stepping B's route and sign-off. Detailed routing (35 GB) and a full
  sign-off are never run together.

Second pass tried on the stage-built first pass
-----------------------------------------------

The stage-built first pass (layout of the last session, ``eco_pass1``) went
through the new second pass (``make eco-pass ECO_PASS=eco_settle_test
ECO_SCRIPT=eco_relieve.tcl ECO_ROUTE_CORES=14``), the trim and
``signoff run --only timing``:

- 1,647 hold buffers removed (120.1 um2), 15 cells swapped to SLVT, 1,152
  hold buffers added, 38 clock buffers moved and 77 cells moved in all;
  7 min.
- Routed in full: 36 min with global routing and fill, detailed routing
  33 min on 14 threads (iteration 0 took as long as on 10: 10 min 55 s),
  peak 36.5 GB, 0 violations, 385,376 um.
- Trim: 14 cells for hold, none for slew.
- Sign-off timing: setup +20.0 ps, hold +4.85 ps, both at their worst
  corner; the hold path is ``in_data[33]`` to ``u_input.beat_data[33]`` at
  FF, whose only cell, the input buffer, was already RVT.

Hold targets of 12 and 16 ps for the trim were tried on the same layout
(``TRIM_HOLD_TARGET``): 132 swaps, setup +20.0 ps, hold +4.84 ps; and
2,167 swaps, setup +11.6 ps, hold +6.8 ps. The flow keeps 8 ps.

The stage-built layouts do not come from one commit: the floorplan and
placement of the last two sessions' base ran with a setup margin of 10 ps
(before 2737fea), and the later stages with 25. The clean build uses 25
throughout, so its layout differs from the floorplan's timing repair on (the cell area
that the spare-cell step reads is 9,667.0 um2 against 9,665.4) with the
same synthesized netlist.

Release build
-------------

``git clone`` of 4fe11b9 into a new folder, an empty ``build/``, then
``make signoff`` (started 12:15, under ``/usr/bin/time``).

=========================================  ========  ===========================================
Step                                       Minutes   Note
=========================================  ========  ===========================================
synthesis, floorplan, placement             24
clock tree                                   9
global route                                16
detailed route                              38        10 threads, peak 34.9 GB, 0 violations
fill, report, GDS                            4
first ECO pass and its route                44        991 cells added, 7 SLVT swaps, no clock
                                                      net over the slew limit; detailed route
                                                      38 min on 8 threads, 0 violations
report                                       4
second ECO pass and its route               29        63 hold buffers removed (4.6 um2), 53
                                                      SLVT swaps, 140 hold buffers added, 36
                                                      clock buffers moved, 3 left; detailed
                                                      route 24 min on 14 threads, peak 37.1 GB
report, trim, report, GDS, picture           9        trim: 16 cells for hold, none for slew
base sign-off, own checks, stepping B's     18        side by side
RTL, synthesis, change 1's logic checks
stepping B: both changes, full route        30       detailed route 28 min on 12 threads,
                                                      peak 37.8 GB, 0 violations, 387,602 um
report, GDS                                  4
stepping B's sign-off                       23
XOR, spare count                             1
**total**                                  **252**    12:15:14 to 16:27:44
=========================================  ========  ===========================================

Base sign-off (run "Release build, base")::

    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in a clone outside the project's home, as in
CI.) The one failing item is the clock-pin slew at TT in both modes:
60.491 ps against 60, at ``u_rotator.beat_sum[1]$_DFF_P_/CLK``, 9 of 8,413
pins over, all on the leaf net ``clknet_leaf_30_clk_regs`` (one BUFx24
SLVT driving 30 register clock pins; up to 62.6 ps at SS). Every other
figure is within its limit:

==============================  ==========================================
Figure                          Release build, base
==============================  ==========================================
setup, func                     +20.0 ps SS, +218.6 TT, +274.4 FF
setup, shift                    +4.846 ns SS, +4.857 TT, +4.851 FF
hold, func and shift            +11.2 ps SS, +9.8 TT, +9.0 FF
port registers (func, SS)       23.8 ps from the mean arrival (limit 50)
core clock arrival at SS        412 ps mean
IR (sign-off, workload)         6.73 mV (0.96%), power 141.2 mW
cells                           81,944 placed, 70,308 synthesized
cell area, utilization          10,949 um2, 54.80%
wire                            387,190 um, 735,940 vias, router 0
DRC                             0 judged (113,061 stock-block markers)
==============================  ==========================================

Own checks on the same layout: floorplan and scan 18 of 18 (utilization
54.80%), scan shift simulation (10 chains, 1,041 cycles), four-state,
proofs and turnaround (48 cycles) pass; the IR shares fail on rails and
ties, VDD 4.36 mV at (69.07, 55.35) and VSS 2.97 mV at (117.83, 26.46)
against 2.9 mV. Both points are channel rows where the second pass found
no place on the straps for a clock buffer (``clkbuf_4_0_0_clk_regs``,
``clkbuf_4_2_0_clk_regs``, and ``clkbuf_3_3_0_clk_regs``): the stretch of
their own row over the straps was taken by buffers moved before.

Stepping B (run "Release build, stepping B")::

    SIGNOFF FAIL stockerau_avg_b (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

The same leaf net fails the clock-pin slew at TT after the full reroute:
62.56 ps on 12 pins. Everything else passes: setup +20.5 ps SS, +216.8
TT, +276.7 FF (shift +4.847, +4.857, +4.851 ns); hold +11.5 ps SS, +10.1
TT, +8.8 FF in both modes (the reroute moved the base's FF hold by
0.2 ps); goals 9 of 9 (cells added, removed, resized and moved 0); frozen
7 of 7; equiv and rtl against the patched RTL; bench (16 runs), coverage,
mutants, gatesim; IR 6.75 mV (0.96%); DRC 0 judged (113,195 stock-block
markers); LVS. Change 1 alone (``--only logic`` on its unrouted database):
size, structure, crossings, frozen, equiv and rtl pass. Spare gates:
change 1 uses 1 (``spare_g004_nor2_0``), change 2 uses 9
(``spare_g018_mux2_0``, ``spare_g015_buf_0``, ``spare_g011_buf_0`` and six
in group g000). XOR of every layer below M1 against the base: 17 layers,
19,661,132 shapes equal.

``make views VIEWS_JOBS=2`` in the same clone then wrote all twelve views
of each revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, the two
netlists, the SDC of each mode) in 6 min.

Fixes, tried in ECO sessions
----------------------------

Both are in 0e9b555. Neither has been through a whole clean build, nor the
second pass through a route:

- The first pass also splits a leaf clock net whose register clock pins
  exceed 58 ps at SS, giving the slower half to a copy of the driver. On
  the clean base it splits ``clknet_leaf_30_clk_regs`` alone (15 of 30
  loads, 66.9 ps at SS before the split). That first pass was then routed
  (run "First ECO pass with the leaf split": 14 threads, 0 violations) and
  timed with ``signoff run --only timing``: ``clocks`` passes, the worst
  clock pin at TT reads 50.98 ps (0 of 8,413 over). Before the second pass,
  as designed, hold misses at one endpoint (``u_regs.u_file.
  acknowledge_rdata[28]`` to ``u_regs.u_slave.s_axi_rdata[28]``, -12.9 ps
  at SS, -2.2 ps at FF) and setup is +4.4 ps at SS; the clean build's own
  first pass stood at +7.3 and -10.4 ps in the second pass's session,
  which repaired it.
- The second pass may put a channel clock buffer up to two rows above or
  below its own. On the clean first pass all 39 buffers then find a place,
  and the IR shares on that placement read VDD 2.64 mV and VSS 2.66 mV on
  rails and ties (every share passes), against 4.36 and 3.03 mV on the
  clean build's own second pass read the same way.
