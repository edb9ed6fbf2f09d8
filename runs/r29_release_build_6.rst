Release build 6: the new ties through routing, and the first ECO pass
======================================================================

Runs "Release build 6" (``make signoff`` in a fresh clone of 70175c9
with an empty ``build/``, resumed in a fresh clone of 6fe7893 on the same
``build/``), "ECO parasitics test" (the first ECO pass's repair, cut
after its hold repair, on that build's routed base in a scratch folder),
"IR shares, routed base of release build 6" (``make ir-shares`` on
the routed base before its ECO passes), "Release build 6, routed base
power" (sign-off's power check alone on the same database), "Release
build 6, first base sign-off" (``signoff run --record`` in ``make
signoff`` at bd7cd71) and "Split arrivals test" (the second pass's split
alone, in a scratch session, with clock arrivals read at FF). The build
was later resumed in fresh clones of bd7cd71, 130218a and 0bedf0d.

Build
-----

The build started at 20:23:16, with ``make ci`` at low priority beside
it until 20:49. Stage times from the flow's logs:

=======================================  ===============
Stage                                    Time
=======================================  ===============
Synthesis                                4 min 45 s
Floorplan, macros, taps, supply grid     1 min 53 s
Placement (with ``make ci`` beside it)   16 min
Clock tree and its repair                10 min 44 s
Global route with repair                 30 min 54 s
Detailed route (14 threads)              69 min 25 s
Fill, report, GDS                        6 min 50 s
=======================================  ===============

The supply grid step printed ``M5 ties every 2.033 um, 24 to a macro
pair, stubs of 1.203 um at most``. Global and detailed routing took
longer than in release build 4 (20 and 53 minutes, the latter on 10
threads): the ties' M2 to M5 stacks stand twice as often, and the
detailed router's first passes had 18,725 and 1,752 violations to mend.
It ended with 0, at a peak of 37.2 GB.

The tree step gave a mean leaf arrival of 437.9 ps at SS, register leaves
from 413.9 to 486.6 ps (spread 72.7 ps), the port registers within
38.1 ps of the mean, and 289 padding buffers; global route 448.0 ps, a
spread of 80.6 ps and 42.5 ps at the ports, setup -20.1 ps and hold
+10.2 ps at SS and +9.5 ps at FF.

IR shares on the routed base
----------------------------

``make ir-shares`` on the routed base before its ECO passes, in mV,
VDD / VSS:

===============  ======  =============
Share            Budget  Routed base
===============  ======  =============
Mesh and bumps   9.0     4.35 / 6.19
Via stacks       2.1     1.30 / 2.01
Rails and ties   2.9     1.56 / 1.77
Total            14.0    5.99 / 7.05
===============  ======  =============

No cell pin reads over 2.0 mV in the rails and ties share (release build
4's final base: 3.20 / 3.37 mV, with 14 and 21 pin clusters over 2.9).

First ECO pass
--------------

The pass read setup +13.8 ps and hold -4.3 ps on the routed base, swapped
two cells to SLVT outside the resizer (setup +20.7 ps), and its hold
repair then stopped::

    [ERROR EST-0104] inconsistent parasitics state

In release builds 3 and 4 the pass started above its 15 ps margin and
swapped nothing. In "ECO parasitics test", two orders were tried on the
same database: a hold repair before the swaps, and the swaps followed by
the session's parasitics set up again (placement estimates, then the
routed SPEF). Both ran to the end with setup +20.7 ps and hold +12.0 ps
and 6 hold buffers in the second round. 6fe7893 takes the second, only
where a cell was swapped, so that a pass without swaps runs as before.

The build was resumed in a fresh clone of 6fe7893 on the same folder at
22:56: ``Nothing to be done`` for ``place``, ``cts`` and ``route``; the
flow's GDS merge ran again, since its rule in the flow's Makefile has a
phony prerequisite (``check-klayout``), and the first ECO pass ran anew.
It swapped 2 cells, added 900 cells (hold buffers and clock-net copies)
and split seven clock nets, among them ``clknet_2_3_0_clk_regs``, an
upper net with loads up to 139.4 ps of slew at SS, and six leaves whose
register pins read 55.4 to 97.9 ps.

Power on the routed base
------------------------

Run "Release build 6, routed base power": sign-off's power check alone
on the routed base before its ECO passes (``-D variant=base``)::

    PASS  power        4 of 4 items passed, 1072 s
    figures: power_mw=118.62

``make power-breakdown`` on its report, in mW over the window:

================  =====  ==========  =============  ===========  ======
Unit              Clock  Sequential  Combinational  Macro        Total
                                                    (Liberty)
================  =====  ==========  =============  ===========  ======
``u_averager``    0.05   2.02        2.79           4.93         9.77
``u_replay``      0.04   0.83        1.35           4.34         6.56
clock tree        5.46   0.00        0.00           0.00         5.46
``u_rotator``     0.00   2.59        2.34           0.00         4.93
top level         0.02   0.00        3.17           0.00         3.19
``u_mask``        0.01   0.59        1.17           0.84         2.61
``u_estimator``   0.01   0.97        1.60           0.00         2.57
hold buffers      0.00   0.00        1.00           0.00         1.00
``u_turnaround``  0.03   0.09        0.48           0.13         0.73
others            0.00   0.78        0.04           0.00         0.81
All               5.60   7.85        13.93          10.24        37.62
================  =====  ==========  =============  ===========  ======

With the 81.0 mW SRAM allowance: 118.62 mW, against 118.64 mW for release
build 4's routed base before its ECO passes.

The first pass's route took 74 minutes on 14 threads (its first passes had
18,803 and 1,842 violations to mend) and ended with 0 violations; with
its repair and report the pass took 86 minutes.

Second ECO pass
---------------

It read setup +21.1 ps and hold -7.1 ps on the first pass's routed
parasitics, removed 96 hold buffers (7.0 um2), added 260, swapped no cell,
and ended its repair at setup +16.6 ps and hold +12.0 ps. Every channel
between SRAMs had three strap pairs (``FLW-0985``); 14 clock buffers on
channel stubs moved to the nearest pair, each by under 0.5 um, and 274
cells made room (28 moved in all). Its route was stopped in its first
pass at the end of the session that ran it, so the second pass runs again
when ``make signoff`` resumes.

Resumed at bd7cd71: the base's sign-off fails on clock-pin slew
-------------------------------------------------------------------

The build was resumed in a fresh clone of bd7cd71 (only documents changed
since 6fe7893) on the same ``build/`` at 01:36: ``Nothing to be done``
for ``place``, ``cts`` and ``route``, the flow's GDS merge ran again (its
phony prerequisite), the first ECO pass was not run again, and the second
pass started anew. Its repair gave the same figures as before (96 hold
buffers removed, 260 added, 14 clock buffers moved, setup +16.6 ps and
hold +12.0 ps estimated); its route took 61 min 5 s on 14 threads (0
violations, peak 37.7 GB), the trim 6 min 24 s (2 cells for hold). Then
sign-off with ``--record`` on the final base (run "Release build 6,
first base sign-off")::

    FAIL  clocks       14 of 16 items passed, 1284 s
            fail slew/func/TT: 77.007 ps (at most 60), u_rotator.bin[0].real_middle[24]$_DFF_P_/CLK; 9 of 8540 pins over
            fail slew/shift/TT: 77.007 ps (at most 60), u_rotator.bin[0].real_middle[24]$_DFF_P_/CLK; 9 of 8540 pins over
    figures: ... power_mw=118.88 ... setup_slack_ns=0.021955 hold_slack_ns=0.006303 ...
    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did the own checks on that layout
(floorplan and scan 18 of 18 with 81,578 cells, utilization 54.76%,
spares 2.34%, SLVT 11.9%; scan shift simulation of 10 chains over 1,054
cycles; four-state; IR shares VDD 4.39 / 1.32 / 1.56 mV and VSS 6.19 /
2.01 / 1.86 mV for mesh, via stacks and rails and ties; the proofs; the
turnaround at 48 cycles). Slack in ns, setup and hold: func SS +0.0220 /
+0.0129, TT +0.2409 / +0.0169, FF +0.3104 / +0.0063; shift SS +4.728 /
+0.0129, TT +4.784 / +0.0169, FF +4.810 / +0.0063. Power over the window
118.88 mW (``make power-breakdown``: clock tree 5.66, hold buffers 1.08,
all standard cells and macro Liberty 37.88 mW). Stepping B's change 1
passed its logic checks; its route had just begun when the build was
stopped (03:44), since it would be made on a base that is to change.

Sign-off's clock figures on that base: mean arrival of ``core_clk`` at
its registers 389.0 ps at SS, 302.4 ps at TT and 257.3 ps at FF
(``axi_clk`` 411.4 ps at SS); port registers within 43.0 ps of the mean
at SS (``spare_g086_flop_0``; limit 50 ps; 36.4 ps at TT, 33.3 ps at FF).
The project's clock report was not run on it, so the gap between these
and the tree step's 437.9 ps (both corners in one session) is not
explained here. Clock cells of the final base by kind and master (own
count, ``scripts/tree_count.tcl``): 545 BUFx24 SLVT
in the tree's upper levels, 172 BUFx12f LVT and 12 BUFx24 SLVT as
register leaves, 289 BUFx4 SLVT padding, 9 BUFx24 SLVT and 13 BUFx4 LVT
delay buffers, 7 BUFx24 SLVT copies of the first ECO pass, and 78 ICGx4
SLVT clock gates.

The nine pins (own probe on sign-off's layout and parasitics, one corner
a session) all hang on ``clknet_leaf_62_clk_regs``: its BUFx24 driver
stands at (236, 94) um and seven rotator flops at x = 172 to 180 um, 55
to 64 um west of it, read 74.8 to 77.0 ps at TT (78.1 ps at SS; the
wire sets the slew, so the corners differ by about 1 ps). The first ECO
pass had split that net (97.9 ps) by giving the copy the half of its
sinks nearest the slowest sink; the 15 sinks that it kept lie from 172
to 215 um along x, and the western group stayed on the driver's long
wire, as design review C2 had warned.
Three other leaf nets read 56.4 to 57.5 ps at TT (59.0 to 60.1 ps at SS),
under the limit with little room; the upper nets into the clock gates of
the SRAMs read up to 104.2 ps at an ICG's clock pin, which sign-off does
not hold to the register limit.

130218a adds a step to the second ECO pass: every register leaf net whose
register clock pins read over 55 ps at SS on the first pass's routed
parasitics gets a copy of its driver, fed from the driver's input and
placed at the centroid of the cluster of its slowest sink, the sinks
being parted into two clusters by location (two-means, seeded with the
slowest sink and the sink farthest from it). On the first pass's routed
database it takes four nets (own test of the step alone):
``clknet_leaf_75_clk_regs`` (7 of 30 sinks, 58.6 ps at SS),
``clknet_leaf_62_clk_regs`` (8 of 15, 80.3 ps), ``clknet_leaf_61_clk_regs``
(7 of 15, 56.1 ps) and ``clknet_leaf_35_clk_regs`` (3 of 13, 59.5 ps).
The first pass's own split is not changed, since that would run both
passes again. The build was resumed in a fresh clone of 130218a on the
same ``build/`` at 03:58, from the second ECO pass.

Resumed at 130218a: clock slew mended, hold short at three spare flops
-----------------------------------------------------------------------

``Nothing to be done`` again up to the first ECO pass, which did not run
again. The second pass repaired as before and then split the four nets
named above; its route took 65 min 6 s on 14 threads (0 violations, peak
36.8 GB). The trim then read setup +11.2 ps and hold -11.8 ps at once
(against +22.0 and +6.1 ps on the layout without the splits) and swapped
113 cells for hold, ending at -7.2 ps in its own view. An own probe on
that database (FF alone in the session, the flow's SPEF) read hold -7.10,
-2.71 and -0.16 ps at the scan inputs of three spare flops,
``spare_g020_flop_0``, ``spare_g021_flop_1`` and ``spare_g019_flop_1``,
all on ``clock_split_1_net`` (the first pass's copy for
``clknet_leaf_62_clk_regs``), and no other endpoint under +5 ps. The new
copy for the same net hangs on the same input net, whose added wire and
load make the first copy's clock later; the hold repair had run before
the split, so nothing mended it. A probe of the clock pins at TT on the
same database read every register leaf net at 47.9 ps or less (the nets
into the SRAMs' clock gates aside, which hold no register). The build
was stopped in the base's sign-off at 05:26 (no check had finished), as
it would fail on hold.

0bedf0d moves the split to the start of the second pass: the copies are
made on the first pass's routed parasitics, the session's parasitics are
set up again (placement estimates for the new nets, the routed SPEF for
the rest, as the first pass does after its swaps), and the hold-buffer
removal and the hold repair then work on the copies' arrivals. The build
was resumed in a fresh clone of 0bedf0d on the same ``build/`` at 05:28,
from the second ECO pass.

Resumed at 0bedf0d: hold short again at seven spare flops
----------------------------------------------------------

The second pass made the same four copies first; with the parasitics set
up again it read setup +16.8 ps and hold -16.2 ps (against +21.1 and
-7.1 ps before the copies), removed 145 hold buffers (10.6 um2), added
305 and ended its repair at setup +20.4 ps and hold +12.0 ps, as its
session estimated them. Its route took 72 min 27 s on 14 threads (0
violations, peak 37.4 GB). The trim then read setup +22.6 ps and hold
-21.5 ps on the routed layout, swapped 52 cells for hold and ended at
-12.6 ps in its own view (both corners in one session). An own probe on
the final database (FF alone in the session, the flow's SPEF) read hold
from -9.59 to -3.93 ps at seven endpoints, all scan inputs of spare
flops: five on ``clock_leaf_split_2_net`` (the new copy for
``clknet_leaf_61_clk_regs``: ``spare_g043_flop_1``, ``spare_g044_flop_1``,
``spare_g043_flop_0``, ``spare_g042_flop_1``, ``spare_g045_flop_0``) and
two on ``clock_split_1_net`` (``spare_g020_flop_0``,
``spare_g021_flop_1``); no other endpoint was under +5 ps. A probe of the
clock pins at TT on the same database read every register leaf net at
46.6 ps or less; the nets into the SRAMs' clock gates read up to
110.0 ps at a gate's clock pin. The build was
stopped at 07:05 during the final report, before the base's sign-off,
at the end of the session's working time.

The pass's hold repair read these paths about 20 ps better than the
routed layout does. In its session the copies' nets had placement
estimates and every other net the first pass's SPEF, which holds no
node for a copy's input pin on the driver's input net and keeps the
moved sinks' wire on the old leaf net; the copies' arrivals were
therefore not the routed ones. A copy whose input pin has no
node in the SPEF takes its input net's arrival without that net's wire
to it, so its sinks looked earlier than they are, and hold into them
looked better. Own test ("Split arrivals test"): the step alone, at FF only, on the
first pass's routed database, with the clock arrival of the spare flops
behind the first pass's copy of ``clknet_leaf_62_clk_regs``
(``spare_g020_flop_0``, ``spare_g021_flop_1``) compared with the layout
routed at 0bedf0d (317.8 and 313.1 ps): with the whole SPEF 294.5 and
290.1 ps (about 23 ps early); with the SPEF less the four nets whose
pins changed, estimated from placement, 330.0 and 325.3 ps (about 12 ps
late). At FF alone only two nets exceed 55 ps, so the copies of
``clknet_leaf_61_clk_regs`` and ``clknet_leaf_75_clk_regs`` were not in
that test. 7d22822 takes the second way into the pass (the SPEF copy is
written by ``flow/scripts/spef_without_nets.py``, which fails unless it
finds every named net); it reads hold about 12 ps worse than routed
behind the copies, which adds hold buffers there, and has not yet run in
the flow.
