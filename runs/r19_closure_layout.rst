Closure layout
==============

The base was rebuilt from synthesis with every fix that had a reason from a
report: the RTL without merged or constant registers (run "RTL proof on the
synthesized netlist"), the bump pattern with 21 bumps a rail and the denser
M5 straps over the macros (run "Bump pattern and macro straps"), the
designed clock trees (run "Clock tree design"), a 25 ps setup margin after
the tree and at global route, and the ECO with SLVT swaps and a 12 ps hold
margin. Stages ran one at a time with ``make synth`` to ``make eco`` on 8
threads (10 for detailed routing). The figures below are the flow's own,
at the slow corner unless marked, and sign-off's in the last section.

By stage
--------

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Synthesis                           70,322 cells, 3 min
Placement                           84,994 cells, 10,434 um2, 53.3%;
                                    WNS +21.3 ps after repair (40 ps margin)
Clock trees and repair              setup +17.0 ps, hold +9.8 ps (SS) and
                                    +9.0 ps (FF); 4,919 cells added; register
                                    leaves 401.6 to 470.0 ps (spread 68.4 ps),
                                    port registers within 30.8 ps of the mean
Global route (16 min)               no overflow; setup -2.1 ps (two
                                    endpoints), hold +17.6 / +9.0 ps; leaves
                                    spread 86.1 ps, port registers within
                                    37.7 ps of the mean; 499,692 um
Detailed route (35 min, 35.7 GB)    0 violations, 384,371 um, 735,137 vias
ECO session, extracted parasitics   setup +19.9 ps, hold -12.0 ps before the
                                    repair; +15.3 / +12.0 ps after it
ECO reroute (42 min, 34.4 GB)       0 violations, 385,604 um, 739,734 vias
==================================  ==========================================

Setup
-----

Both endpoints that missed at global route were products of the averager's
1/N stage, launched from the accumulator branch of the clock and captured
in the scale branch 65 ps earlier::

    u_averager.coherent[67]$_DFF_P_/QN  u_averager.coherent_low[106]$_DFF_P_/D  -2.14
    u_averager.coherent[45]$_DFF_P_/QN  u_averager.coherent_low[79]$_DFF_P_/D   -1.21

Padding the branches again from global-route parasitics (a trial hook
after the global route's repair, not kept) balanced their mean arrivals
from 440 to 479 ps into 462 to 486 ps, but left the register-leaf spread at
86 ps, made ``axi_clk`` 29 ps early against ``core_clk``, and ended at
-24.0 ps after repair. The spread is inside the branches, not between
them. The layout was therefore routed as it stood, and the extracted
parasitics read +19.9 ps, 22 ps better than the global-route estimate.

The ECO's hold buffers took setup to +4.0 ps on one path. The ECO now
swaps the cells of every path under 15 ps to their SLVT masters, before
and after the hold repair (14 cells in all). A swap keeps the footprint and
the pins, so it needs no rerouting.

Hold
----

The ECO session read hold at -12.0 ps with the extracted parasitics. With
the former 20 ps margin the repair added 5,437 buffers and took setup from
+19.9 to +4.0 ps, and that attempt was stopped before routing. With a 12 ps
margin, 6 ps above the difference between this session and sign-off at FF
in the second layout, it added 916 buffers and ended at +12.0 ps.

Clock trees
-----------

==============================  ==========  ==========  ==========
Slow corner (ps)                After tree  Global      Sign-off
                                            route
==============================  ==========  ==========  ==========
Mean register arrival           428.8       452.7       416 (latency)
Register-leaf spread            68.4        86.1        67 (skew)
Port registers from the mean    30.8        37.7        34.0 (port skew)
==============================  ==========  ==========  ==========

The tree met the 60 ps spread and 30 ps port-register aims only on
placement estimates. The padding is sized from placement estimates of the
clock wires, and the routed wires open the branches again. The 400 ps aim
for insertion is missed, mostly on the run from the north-east corner port
to the root of the tree.

Sign-off
--------

``signoff run signoff/stockerau_avg.toml --out build/signoff/full -j 4
--record`` on the ECO layout (run "Closure sign-off", 4284a80)::

    FAIL  electrical   7 of 13 items passed, 925 s
        fail slew/func/SS: 4 pins over; worst sram_clock_tap_1318239/A 0.3391 ns (at most 0.32), clkbuf_leaf_26_clk/A 0.3342 ns (at most 0.32)
        fail slew/func/FF: 9 pins over; worst sram_clock_tap_1318239/A 0.3649 ns (at most 0.32), clkbuf_leaf_26_clk/A 0.3599 ns (at most 0.32)
    FAIL  rtl          6 of 7 items passed, 1415 s
        fail pending/registers: nothing fails under the pending row stockerau_avg:rtl:registers: remove the row
    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==================  ==================
Slack (ps)                 func                shift
=========================  ==================  ==================
Setup SS / TT / FF         +20.8 / +241.5 /    +4,849.9 / +4,855.1
                           +291.2              / +4,849.0
Hold SS / TT / FF          +12.2 / +5.7 / +6.7  +12.2 / +5.7 / +6.7
=========================  ==================  ==================

Every register of the final netlist is proved against the RTL (8,216), so
the pending row of ``rtl`` is removed. DRC has no marker in the judged
rules, LVS and routing pass, and the drop on the workload is 7.46 mV
(1.07%), against 9.94 mV on the second layout. The failing slews are all
loads of ``clknet_1_0_0_clk``: a BUFx24 at (97.6, 99.6) um driving 19 leaf
buffers and two SRAM taps spread over 18 to 71 um in x and 46 to 127 um in
y. The SRAM taps were hung on it after the tree was built, which lengthened
the net towards the south-west. The ECO now finds every clock net whose
loads read over 311 ps at the slow corner, and moves the loads over 288 ps
to a copy of the driver that takes the same input and stands among them,
so that they keep about the same insertion delay. On this database it moved
9 of the net's loads; that layout was being routed when this record was
written.

The own checks on the same layout: the floorplan and scan check passes 18
of 18 items (utilization 54.89%, spares 2.35%, SLVT 12.8%, chains of 840 or
841 flops), the scan shift simulation passes (1,041 cycles), the
four-state simulation, the proofs and the turnaround measurement pass. The
IR share check fails on the rails and ties of both rails::

    VDD  rails and ties    4.48 mV (0.64%)  budget  2.90 mV  at (166.428, 86.130)  FAIL
    VSS  rails and ties    2.94 mV (0.42%)  budget  2.90 mV  at (74.439, 71.820)  FAIL
    VDD  total             6.89 mV (0.98%)  budget 14.00 mV  at (33.048, 102.870)  pass
    VSS  total             7.38 mV (1.06%)  budget 14.00 mV  at (97.740, 2.160)  pass

Two BUFx24 clock buffers abut at the VDD point (``clkload4`` and
``clkbuf_4_10_0_clk_regs``), and a leaf clock buffer stands among the
input stage's registers at the VSS point. The BUFx24 trees of the clock
design put more current on one rail segment than the BUFx12 trees did; the
tree step needs placement padding around its largest buffers.

Clock slew
----------

The first ECO pass now also splits clock nets whose loads read over the
limit. On the routed base it moved 9 loads of ``clknet_1_0_0_clk`` (up to
335.7 ps) to ``clock_split_0``, a copy of the net's BUFx24 fed from the
same input and placed among them, after the hold repair (917 cells in
all). Two other ways failed first: a copy made before the repair stopped
the resizer with ``EST-0104`` (its estimates cannot mix with the extracted
parasitics of an edited net), and a buffer in series from
``insert_buffer`` made the hold repair work from placement estimates of the
whole clock net (470 ps slews, 3,654 buffers), so neither was routed.

Sign-off of that layout (run "Sign-off of the first ECO pass", stopped
after the timing checks) cleared every slew, but the moved branches now
came later than the rest of the tree, and hold missed on scan and
functional paths into them::

    fail pending/slew/*: nothing fails under the pending row stockerau_avg:electrical:slew/*: remove the row
    fail hold/func/SS: -0.061581 ns (at least 0), u_turnaround.g_context[21].first_repeat$_DFF_P_/QN to u_input.ev_repeat_overflow$_SDFF_PP0_/SI; 81 of 18536 endpoints miss, by 1.936 ns in all
    fail hold/func/FF: -0.054074 ns (at least 0), u_turnaround.g_context[22].handoff[3]$_DFF_P_/QN to u_input.next_repeat[3]$_SDFFE_PP0P_/SI; 410 of 18536 endpoints miss, by 5.176 ns in all

The copy's input runs about 70 um from the net's driver, which the copy
does not make up. ``make eco`` therefore runs a second pass on the first
pass's routed database. It read the same -61.6 ps, added 1,156 hold
buffers (hold +12.0 ps, setup +16.6 ps in the session), found no clock net
to split, and routed the layout again.

Sign-off of the second ECO pass
-------------------------------

The second pass's routing took 40 minutes (35.0 GB) and ended with no
violation (387,514 um). ``signoff run signoff/stockerau_avg.toml --out
build/signoff/full -j 5 --record`` on it (run "Closure sign-off, second ECO
pass"), with the slew row taken out of the pending list::

    FAIL  electrical   11 of 13 items passed, 411 s
        fail slew/func/SS: 2 pins over; worst u_rotator.bin[0].real_high[2]$_DFF_P_/SE 0.3203 ns (at most 0.32), u_rotator.bin[0].real_middle[8]$_DFF_P_/SE 0.3203 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 412 s

=========================  ==========================  ==========================
Slack (ps)                 func                        shift
=========================  ==========================  ==========================
Setup SS / TT / FF         +18.8 / +232.4 / +276.7     +4,877.2 / +4,882.8 /
                                                       +4,878.1
Hold SS / TT / FF          +17.8 / +12.7 / +3.3        +17.8 / +12.7 / +3.3
=========================  ==========================  ==========================

Every clock pin is now within its slew limit. Two scan-enable pins of the
rotator's product registers read 0.27 ps over the 320 ps limit at SS, on a
scan-enable net that the second pass's buffers rerouted. Hold at FF is
+3.3 ps, under the +5 ps that stepping B needs. A driver of that
scan-enable net one size up, or in SLVT (the same footprint, no routing),
and a third pass of hold repair at a 14 ps margin would close both; they
were not run, for the session's time.

The whole run ended::

    SIGNOFF FAIL stockerau_avg (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC has no marker in the judged rules (113,076 in the rules that stock
blocks also break), and LVS, routing, IR (7.46 mV, 1.07%), rtl (8,216
registers), equiv, gatesim, bench, coverage and mutants pass. Port skew is
35.1 ps at SS in func. The own checks on this layout: floorplan and scan
17 of 18 (utilization 55.05% over the own 55% ceiling), scan shift
simulation, four-state simulation, proofs and turnaround pass, IR shares
fail on rails and ties (VDD 4.48 mV, VSS 2.95 mV).
