Third ECO pass: hold buffers and channel rails
==============================================

Runs "Third ECO pass" (``make eco-pass ECO_PASS=eco_pass3
ECO_SCRIPT=eco_relieve.tcl`` on the second pass's layout, then
``make eco-trim``) and "Closure sign-off, third pass" (sign-off of that
layout). The own checks that failed on the trimmed second pass (run
"Closure sign-off, trim") were utilization and the IR share of rails and
ties.

Utilization
-----------

The floorplan check read 55.05% against its 55% ceiling. Of the 7,898 hold
buffers in the layout (all BUFx2 RVT, 576 um2), a session with the FF
libraries and the extracted parasitics of the second pass read more than
100 ps of hold slack through 1,291 of them and more than 40 ps through
3,195; the same in the shift constraints. Hold repair after the tree ran on
placement estimates, and the two ECO passes moved the clock arrivals
since. The pass removes such buffers one at a time, most slack first,
while the hold slack through each stays above 45 ps at either corner (a
30 ps floor and about 12 ps for the buffer's own delay at FF), up to
120 um2. A first try without a limit on the nets' extent left a driver
with the whole wire of a repeater-like hold buffer (-493 ps of setup on
placement estimates), so a buffer is only taken when its input and output
nets each span less than 10 um.

Result: 1,647 hold buffers removed (120.1 um2); utilization 54.83% (cells
11,274 um2 with taps).

Rails and ties
--------------

The IR share check put the worst rail drops at row ends beside the SRAMs:
VDD 4.48 mV at (166.4, 86.1), VSS 2.95 mV at (74.4, 71.8), against 2.9 mV.
The rows in the 8 um channels between SRAMs have one VDD and one VSS M5
strap in the middle (for example 169.62 and 168.90 um in the channel from
165.27 to 173.28 um), so about 3 um of rail on each side ends at the
macro's halo. Every hot spot had a BUFx24 clock buffer on such a stub: the
buffer clkbuf_4_10_0_clk_regs with the dummy load clkload4 beside it (VDD
rail from 2.5 mV at the strap to 6.2 mV at the stub's end), and
clkbuf_leaf_15_clk_regs, clkbuf_leaf_20_u_averager.accumulate_clk and
others on VSS. The pass moves each clock buffer in a channel row onto the
middle of its VDD and VSS straps, on its own row, and lets the legalizer
move the cells in the way. A first try left the channel's top row, which
reaches into the halo above the SRAMs, untouched (VDD 3.25 mV there); the
rows up to the halo are now included.

Result: 38 clock buffers moved (by 0.5 to 2.0 um), 39 cells moved to make
room. IR shares on the routed layout at 0.5 toggles a cycle:

=====================  =============  =============  ========
Share                  VDD (mV)       VSS (mV)       Budget
=====================  =============  =============  ========
mesh and bumps         4.51           6.23           9.00
via stacks             1.29           1.99           2.10
rails and ties         2.39 (4.48)    2.02 (2.95)    2.90
total                  6.90 (6.97)    6.64 (7.39)    14.00
=====================  =============  =============  ========

(figures of the trimmed second pass in brackets)

Routing and timing
------------------

Every signal and clock wire was routed again: 41 min on 8 threads, peak
34.7 GB, 0 violations, 386,065 um, 737,174 vias. Fresh sessions of one
corner with sign-off's libraries and the flow's extraction read setup
+13.0 ps at SS and hold +4.4 ps at FF before the trim. The trim (now
trying the launching register and the cells after it, and leaving the
capturing register alone) swapped 23 cells for hold and none for slew;
hold at FF then read +8.2 ps in a fresh session.

Sign-off
--------

Run "Closure sign-off, third pass": ``signoff run signoff/stockerau_avg.toml
--record`` on the trimmed third pass::

    SIGNOFF PASS stockerau_avg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +13.0       +242.6      +324.5
hold, func                 +23.0       +14.2       +8.2
setup, shift               +4,878      +4,884      +4,879
hold, shift                +23.0       +14.2       +8.2
=========================  ==========  ==========  ==========

Port skew 35.8 ps (func, SS; limit 50), 71.9 ps (shift; limit 500);
latency 416 ps, skew 113 ps; clock-pin slew 56.6 ps (limit 60); worst
signal slew 258.6 ps at SS (limit 320). Sign-off's IR drop 5.11 mV
(0.73%) on VDD and 6.29 mV (0.90%) on VSS, down from 6.79 and 7.46 mV;
power 140.6 mW. 82,297 placed cells, 10,968 um2, utilization 54.83%;
386,065 um of wire; DRC 0 in the judged rules (115,290 markers in
stock-block rules, not judged); LVS, routing, rtl, equiv, gatesim, bench,
coverage and mutants pass.

The own checks on the same layout (``make own-checks``) all pass: floorplan
and scan 18 of 18 (utilization 54.83%, spares 2.36%, SLVT 12.9% of 82,297
cells, chains of 840 and 841 flops), scan shift simulation (ten chains,
1,041 cycles), four-state simulation, IR shares (above), the proofs and
the turnaround measurement (48 cycles).
