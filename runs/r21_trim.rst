Threshold-voltage trim of the closure layout
============================================

Run "Closure sign-off, trim": the layout after the second ECO pass with a
third, swap-only step (``make eco-trim``, flow/scripts/eco_trim.tcl), then
sign-off with ``--record``. Commit of the flow: the one that adds this
record.

Cause
-----

Sign-off of the second ECO pass (run "Closure sign-off, second ECO pass")
failed ``electrical`` on two scan-enable pins::

    u_rotator.bin[0].real_high[2]$_DFF_P_/SE    0.320000    0.320272   -0.000272 (VIOLATED)
    u_rotator.bin[0].real_middle[8]$_DFF_P_/SE    0.320000    0.320267   -0.000267 (VIOLATED)

Both are loads of net17848, driven by place17850 (BUFx10, LVT) with 83
loads; the driver's own input slew is 170 ps. Hold at FF was +3.3 ps
against the review's target of +5 ps, on the scan path from
spare_g002_flop_1 to spare_g002_flop_0/SI, where the capturing leaf
(clkbuf_leaf_50) is 37 ps later than the launching one (clkbuf_leaf_51).
The spare flops are not in the hold repair's reach, and every other
endpoint at FF was at +5.6 ps or more.

Fix
---

A step that changes masters only between threshold voltages of the same
cell, which keeps every footprint, pin and wire:

- the driver of each signal net with a load above 97% of the slew limit at
  SS takes its SLVT master: place17850 became BUFx10 SLVT, and a session
  with the slow libraries put the pins at 309.9 ps;
- each path short of 8 ps of hold at FF (5 ps and 3 ps for what a swap
  moves) takes the next slower master on one of its cells per round, when
  that cell's output keeps 60 ps of setup slack before and 30 ps after.

The trim swapped one driver for slew and 26 flip-flops from LVT to RVT for
hold (spare flops of groups 002, 030, 066 and 068 among them; the spare map
in runs/spare_cells.csv was written again from the layout). With both
corners loaded, the flow's session printed a worst setup slack of
-1537 ps after the swaps, on a latch path; fresh sessions of each corner
read the unchanged +18.9 ps at SS and +7.42 ps of hold at FF.

Sign-off
--------

``SIGNOFF PASS stockerau_avg: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (the run wrote runs/signoff.csv).

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +18.9       +232.4      +276.7
hold, func                 +21.1       +12.7       +7.4
setup, shift               +4,877      +4,883      +4,878
hold, shift                +21.1       +12.7       +7.4
=========================  ==========  ==========  ==========

Worst slew on a signal pin 309.9 ps at SS (limit 320); clock pins 52.7 ps
(limit 60); port skew 35.1 ps (func, SS; limit 50); latency 416 ps, skew
110 ps; IR 6.79 mV (0.97%) on VDD and 7.46 mV (1.07%) on VSS; power
140.7 mW; 83,944 placed cells, 11,088 um2, utilization 55.05%; DRC 0 in
the judged rules (113,076 markers in stock-block rules, not judged); LVS,
routing, rtl (8,407 of 8,407 next states), equiv, gatesim, bench,
coverage and mutants pass.

Still open after this run: utilization 55.05% against the own check's 55%
ceiling, and the IR share of rails and ties (VDD 4.48 mV, VSS 2.95 mV
against 2.9 mV) on the own check; the swaps change neither.
