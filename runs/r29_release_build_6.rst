Release build 6: the new ties through routing, and the first ECO pass
======================================================================

Runs "Release build 6" (``make signoff`` in a fresh clone of 70175c9
with an empty ``build/``, resumed in a fresh clone of 6fe7893 on the same
``build/``), "ECO parasitics test" (the first ECO pass's repair, cut
after its hold repair, on that build's routed base in a scratch folder),
"IR shares, routed base of release build 6" (``make ir-shares`` on
the routed base before its ECO passes) and "Release build 6, routed base
power" (sign-off's power check alone on the same database).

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
