Release build 7: both revisions from one clean build, with a third ECO pass
===========================================================================

Runs "Release build 7" (``make signoff`` in a fresh clone of 2bf36f5
with an empty ``build/``, stopped on purpose after the first ECO pass and
resumed in a second fresh clone of 2bf36f5, then resumed in fresh clones
of a6722e3 and 4559036 on the same ``build/``), "Release build 7, first
base sign-off" (at 2bf36f5), "Release build 7, second base sign-off" (at
a6722e3), "Release build 7, base sign-off" and "Release build 7,
stepping B sign-off" (at 4559036), "ECO view test" and "SPEF corner
test" (own probes in a scratch folder, one session each, on that build's
databases), and "Release build 7, whole-run power" (sign-off's power
check alone, with the whole-run limits of release 1.1, on the final
base).

Build
-----

The build started at 07:44:59 on a machine of this kind (15 cores,
48 GB) that had been replaced since release build 6, with nothing else
running. Stage times from the flow's logs:

=============================================  ===============
Stage                                          Time
=============================================  ===============
Synthesis                                      2 min 40 s
Floorplan, macros, taps, supply grid           about 1 min
Placement                                      about 10 min
Clock tree and its repair                      5 min 48 s
Global route with repair (15 min 39 s repair)  19 min 8 s
Detailed route (14 threads)                    32 min 17 s
Fill, report, GDS                              about 6 min
First ECO pass: repair, route, report          about 43 min
=============================================  ===============

Both routers ran about twice as fast as in release build 6 (31 and 69
minutes there, on the same thread counts) on the same sources; the
machine, not the design, differs. Global route ended with 0 overflow and
detailed route with 0 violations at a peak of 36.9 GB.

The resume
----------

Design review finding 2 of release 1.1 asked that the resume be
exercised once in this release build. A script stopped ``make signoff``
(its whole process group) at 09:44:18, when the second ECO pass's log
folder appeared, i.e. right after the first pass had finished; it
recorded the SHA-1 of every result up to that pass, made a fresh clone of
2bf36f5 with ``build/`` linked to the same folder and ran ``make signoff``
again at 09:44:30. The resumed log shows ``Nothing to be done`` for
``place``, ``cts`` and ``route``, and the first ECO pass did not run
again. The synthesized netlist, the floorplan, placement, tree and routed
databases, the routed base's final database and both of the first pass's
databases kept their SHA-1 sums. The routed base's GDS was written again
(13 s): the flow's GDS merge has a phony prerequisite in its Makefile.
The old file was overwritten before it could be compared, so whether it
is the same is not known.

Second ECO pass at 2bf36f5
--------------------------

On the first pass's routed parasitics the pass read setup +21.1 ps and
hold -7.1 ps. It split four register leaf nets still over 55 ps at SS
(``clknet_leaf_75_clk_regs``, 7 of 30 sinks, 58.6 ps;
``clknet_leaf_62_clk_regs``, 8 of 15, 80.3 ps;
``clknet_leaf_61_clk_regs``, 7 of 15, 56.1 ps;
``clknet_leaf_35_clk_regs``, 3 of 13, 59.5 ps), left the seven nets whose
pins changed out of the SPEF (``FLW-0988``) and read setup +13.5 ps and
hold -14.9 ps. It removed 170 hold buffers (12.4 um2), added 390, swapped
no cell and ended at setup +21.1 ps and hold +12.0 ps as it estimated
them; 14 clock buffers moved onto the channels' strap pairs (28 cells
moved in all). Its route took 28 min 48 s on 14 threads (0 violations,
peak 37.8 GB). The trim read setup +21.99 ps and hold -22.95 ps on the
routed layout, swapped 188 cells for hold and none for slew, and ended
at -16.83 ps in its own view.

First base sign-off: hold short at FF
-------------------------------------

Run "Release build 7, first base sign-off" (``signoff run --record`` in
``make signoff`` at 2bf36f5)::

    FAIL  slack        33 of 36 items passed, 139 s
            fail hold/func/TT: -0.000302 ns (at least 0), u_averager.coherent[67]$_DFF_P_/QN to spare_g020_flop_0/SI; 1 of 18817 endpoints miss, by 0.000302 ns in all
            fail hold/func/FF: -0.016856 ns (at least 0), u_averager.coherent[67]$_DFF_P_/QN to spare_g020_flop_0/SI; 13 of 18817 endpoints miss, by 0.08588 ns in all
            fail hold/shift/FF: -0.016856 ns (at least 0), u_averager.coherent[67]$_DFF_P_/QN to spare_g020_flop_0/SI; 13 of 18817 endpoints miss, by 0.08588 ns in all
    figures: ... power_mw=119 ... setup_slack_ns=0.021958 hold_slack_ns=-0.016856 ...
    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, power over the window among them (119 mW).
The 13 endpoints were scan inputs of spare flops behind the copies
(``spare_g020_flop_0`` -16.9 ps, ``spare_g019_flop_1`` -11.3,
``spare_g043_flop_1`` -10.5, ``spare_g044_flop_1`` -8.5,
``spare_g088_flop_0`` -7.6, ...) and ``u_averager.pong_we`` (-3.9 ps).
The make went on to stepping B, whose sign-off failed on the same hold
(-15.4 ps at FF, 27 passed); its XOR was empty and its changes used 1 and
9 spare gates.

"ECO view test": the second pass's own view (its repaired database with
placement estimates and its filtered SPEF) read +30.1 ps at
``spare_g020_flop_0/SI`` at FF, the routed layout -16.8 ps. The launch
side agreed within 1.3 ps; the capture clock did not. That flop hangs on
``clock_split_1``, the first pass's copy of ``clknet_leaf_62_clk_regs``,
whose input net is the driver's input net that the second pass's own copy
of the same leaf also joins. That net was one of the seven left out of
the SPEF: its placement estimate gave 18.2 ps from
``clkbuf_3_5_0_clk_regs`` to ``clock_split_1``, where the routed layout
gives 64.8 ps, and the flop's clock arrived at 264.6 ps in the pass's view
against 310.1 ps routed. The pass's hold repair therefore worked on a
capture clock about 45 ps early.

a6722e3 adds a third ECO pass (``flow/scripts/eco_hold.tcl``): hold repair
on the second pass's routed layout with its SPEF and placement estimates
only for the new buffers' nets, to +12 ps with 12 ps of setup kept, the
new buffers legalized with every other cell locked, and the layout routed
again as after the other passes; the trim then starts from it. The build
was resumed in a fresh clone of a6722e3 on the same ``build/`` at 14:29:50:
``Nothing to be done`` for ``place``, ``cts`` and ``route``, and the
first and second passes did not run again (the routed base's and the
first pass's databases kept their SHA-1 sums, and the second pass's final
database its time of 10:19).

Third ECO pass and second base sign-off at a6722e3
--------------------------------------------------

The pass read setup +21.99 ps and hold -22.95 ps, found 385 endpoints
under its margin, inserted 392 and then 4 hold buffers (``RSZ-0064`` after
the first round, at ``u_rotator.bin[1].common_middle[22]/SI``), and ended
at setup +14.77 ps and hold +12.03 ps as it read them; no cell of the
routed layout moved. Its repair took 1 min 23 s, its route 28 min 10 s on
14 threads (0 violations, peak 37.3 GB), its report about 4 min 20 s. The trim
read setup +17.03 ps and hold +2.60 ps, swapped 10 cells for hold and
ended at +8.17 ps in its own view. Run "Release build 7, second base
sign-off"::

    figures: ... power_mw=119.07 ... setup_slack_ns=0.017033 hold_slack_ns=0.003057 ...
    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold at FF was +3.06 ps at ``u_mask.merged[123]/SI`` (from
``u_turnaround.u_vectoring.g_iteration[14].x[6]``), one endpoint under
the review's +5 ps and 11 under +8 ps; TT +17.2 ps, SS +12.8 ps, setup
+17.0 ps at SS in func. Power over the window 119.07 mW; ``make
power-breakdown`` on that report: clock tree 5.78, hold buffers 1.14,
all standard cells and macro Liberty 38.07 mW.

"SPEF corner test": the same database and the flow's SPEF in a session of
both corners, with ``u_mask.merged[123]/SI`` read at FF. With the SPEF
read once (as the trim and the ECO passes read it), +15.28 ps; with
sign-off's SS and FF parasitics read each for its corner, +3.0571 ps,
sign-off's figure to the last digit. Read once, the wire loads that the
fast corner's delays see were smaller (the net from
``clkbuf_4_14_0_u_mask.return_clk`` read 17.8 ps against 38.2 ps), so
the capture clock looked early and hold looked better; the same test on
release build 6's layout at ``spare_g020_flop_0/SI`` had differed by only
0.03 ps. The make was stopped at 15:45, in stepping B's route.

4559036 has the trim read the SPEF for each of the flow's corners. The
build was resumed in a fresh clone of 4559036 on the same ``build/`` at
15:47: only the trim and what follows it ran. The trim now read hold
-0.96 ps at the start (the same layout as before the earlier trim), swapped
18 cells for hold and none for slew, and ended at +8.16 ps.

The third pass still reads the SPEF once, so its repair saw the fast
corner with the same error; it is not changed in this release, since
that would route the layout again, and the trim and sign-off read each
corner. This is listed in the README.

Base sign-off at 4559036
------------------------

The trim and its report and GDS took 7 min 36 s; then run "Release build
7, base sign-off" (``signoff run --record`` in ``make signoff``)::

    PASS  slack        36 of 36 items passed, 532 s
    PASS  clocks       16 of 16 items passed, 775 s
    PASS  power        4 of 4 items passed, 1242 s
    figures: ... cell_area_um2=10965 wire_length_um=3.8966e+05 power_mw=119.07 period_ns=1 setup_slack_ns=0.017033 hold_slack_ns=0.00816 timed_endpoints=37926 ...
    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack in ps (sign-off's ``sta.tsv`` of each mode and corner):

=====  ======  =========  =====
Mode   Corner  Setup      Hold
=====  ======  =========  =====
func   SS      +17.0      +12.8
func   TT      +233.0     +17.2
func   FF      +277.1     +8.2
shift  SS      +4,727.9   +12.8
shift  TT      +4,784.0   +17.2
shift  FF      +4,809.8   +8.2
=====  ======  =========  =====

The worst setup path at SS in func ends at
``u_averager.u_acc_ping_0.u_ram/addr_in[4]`` (an SRAM timed with its
typical-only view), in shift at the lockup latch into the AXI slave's
read data. The worst hold paths end at ``u_mask.floor_entry[33]/D`` (SS,
from the floor SRAM's read data), ``u_replay.u_previous.entry[145]/SI``
(TT) and ``u_mask.request_data[10]/D`` (FF). At a6722e3 sign-off had
read 11 endpoints under +8 ps at FF; the trim at 4559036, which starts
again from the third pass's layout, swapped 18 cells to slower masters
(launching flops of the AXI slave's request registers, a turnaround flop
and four buffers) and left none under +8 ps.

The own checks on the same layout passed: floorplan and scan 18 of 18
(utilization 54.82%, spares 2.33% in 97 groups, SLVT 11.8% of 82,034
cells, 10 chains of 853 or 854 flops, 8,535 scan flops), scan shift
simulation (10 chains, 1,054 cycles), four-state simulation, IR shares,
the spare map, the proofs (every planted fault failing as planted) and
the turnaround (48 cycles in every bench run). IR shares in mV, VDD /
VSS:

===============  ======  =============
Share            Budget  Final base
===============  ======  =============
Mesh and bumps   9.0     4.41 / 6.19
Via stacks       2.1     1.32 / 2.02
Rails and ties   2.9     1.57 / 1.92
Total            14.0    6.04 / 7.08
===============  ======  =============

Sign-off's static IR drop with the power over the window: VDD 4.65 mV
(0.66%) at ``clkbuf_2_1_0_clk``, VSS 4.77 mV (0.68%) at ``hold19909``.

Power by unit, ``make power-breakdown`` on the base's report, mW over
the window:

================  =====  ==========  =============  ===========  ======
Unit              Clock  Sequential  Combinational  Macro        Total
                                                    (Liberty)
================  =====  ==========  =============  ===========  ======
``u_averager``    0.04   2.01        2.79           4.93         9.77
``u_replay``      0.04   0.83        1.36           4.34         6.57
clock tree        5.78   0.00        0.00           0.00         5.78
``u_rotator``     0.00   2.59        2.34           0.00         4.93
top level         0.02   0.00        3.23           0.00         3.25
``u_estimator``   0.01   0.97        1.60           0.00         2.57
``u_mask``        0.01   0.59        1.08           0.84         2.52
hold buffers      0.00   0.00        1.14           0.00         1.14
``u_turnaround``  0.03   0.08        0.50           0.13         0.74
others            0.00   0.77        0.03           0.00         0.80
All               5.92   7.84        14.07          10.24        38.07
================  =====  ==========  =============  ===========  ======

With the 81.0 mW SRAM allowance: 119.07 mW (122.14 mW on release 1.1's
base). The same report at a6722e3, before the final trim's 18 swaps,
gave the same figures to 0.01 mW.

The clock tree (the project's clock report at SS, ``make clock-report``;
its fast-corner figures come from a single read of the SPEF and are not
used): mean register leaf arrival of ``core_clk`` 390.9 ps, of
``axi_clk`` 412.3 ps; ``core_clk`` register leaves from 359.0 to
446.6 ps (spread 87.7 ps); the SRAM clocks -175.5 to +10.1 ps from the
core leaves; 289 port registers, the furthest 47.0 ps from its clock's
mean (``spare_g088_flop_0``). Sign-off reads the same 47.0 ps against
50 ps at SS in func, and the worst register clock pin at 50.0 ps at TT
(``u_replay.u_playback.replay_data[54]``). Clock cells by kind and master
(``scripts/tree_count.tcl``): 545 BUFx24 SLVT in the upper levels, 172
BUFx12f LVT and 16 BUFx24 SLVT register leaves (four of them the second
pass's copies), 7 BUFx24 SLVT copies of the first pass, 289 BUFx4 SLVT
padding, 9 BUFx24 SLVT and 13 BUFx4 LVT delay buffers and 78 ICGx4 SLVT
clock gates.

Stepping B at 4559036: one hold path short
------------------------------------------

Stepping B's preparation (its RTL, synthesis of 68,636 cells and change
1's logic checks: size, structure, crossings, equiv, frozen and rtl all
passed) ran beside the base's sign-off. Its route of both changes took
about 36 minutes on 12 threads (0 violations, peak 38.2 GB), its report
and GDS 4 min 30 s, its sign-off 24 min 30 s (run "Release build 7,
stepping B sign-off at 4559036")::

    FAIL  slack        34 of 36 items passed, 124 s
            fail hold/func/FF: -0.015212 ns (at least 0), u_regs.u_slave.request_addr[2]$_DFFE_PP_/QN to u_regs.u_file.acknowledge_rdata[2]$_DFFE_PP_/D; 1 of 18818 endpoints miss, by 0.01521 ns in all
            fail hold/shift/FF: -0.015212 ns (at least 0), u_regs.u_slave.request_addr[2]$_DFFE_PP_/QN to u_regs.u_file.acknowledge_rdata[2]$_DFFE_PP_/D; 1 of 18818 endpoints miss, by 0.01521 ns in all
    figures: ... power_mw=118.86 ... setup_slack_ns=0.021836 hold_slack_ns=-0.015212 ...
    SIGNOFF FAIL stockerau_avg_b (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The XOR was empty (17 base layers, 19,632,061 shapes equal) and the
changes used 1 and 9 spare gates. The failing path is change 2's own:
``request_addr[2]`` (``axi_clk``, inverted output) goes straight into the
spare AO22 ``spare_g000_mux2_1`` that ORs the saturation flag into the
STATUS read data register (``core_clk``); its data arrived at 302.9 ps at
FF against a required time of 318.1 ps, with 28 ps of inter-clock hold
uncertainty. Release 1.1's stepping B had passed with the same change
(+8.7 ps), on a base whose ``axi_clk`` and ``core_clk`` leaves stood
differently. The same sign-off read three more paths under the review's
+5 ps at FF, all from the AXI slave's request registers into the noise
mask's request copy (``u_mask.request_data[28]`` +2.9 ps, ``[10]``
+3.2 ps, ``[20]`` +4.9 ps), which read 8.2 ps or more on the base: the
whole layout routed again took 3 to 5 ps off them.

5381bea makes change 2 take ``request_addr[2]`` through three spare
buffers of the STATUS register's groups (``spare_g000_buf_0``,
``spare_g000_buf_1``, ``spare_g001_buf_0``; 12 gates for the change in
all) and sets the trim's hold target at FF to 12 ps, so that the base
keeps 4 ps more for stepping B's routing. The build was resumed in a
fresh clone of 5381bea on the same ``build/`` at 18:09, from the trim.

Base sign-off at 5381bea
------------------------

The trim, starting again from the third pass's layout, swapped 117
cells for hold and none for slew and ended at +9.00 ps at FF in its own
view (the 12 ps target was not reached everywhere: the remaining paths
have no cell with 30 ps of setup slack to give, or their launching flops
are already in RVT); with its report and GDS it took about 8 minutes.
Run "Release build 7, base sign-off" (``signoff run --record`` in ``make
signoff`` at 5381bea)::

    figures: ... cell_area_um2=10965 wire_length_um=3.8966e+05 power_mw=119.06 period_ns=1 setup_slack_ns=0.017033 hold_slack_ns=0.008997 timed_endpoints=37926 ...
    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack in ps: func SS +17.0 / +12.8, TT +233.4 / +18.7, FF +277.1 / +9.0;
shift SS +4,727.9 / +12.8, TT +4,784.0 / +19.0, FF +4,809.8 / +9.0 (setup
/ hold). The worst hold path at FF ends at ``u_mask.request_data[31]/D``;
the three request paths that stepping B took under +5 ps at 4559036 read
+14.8 (``[10]``), +19.0 (``[20]``) and +21.0 ps (``[28]``) on this base,
8 endpoints are under +12 ps. Power over the window 119.06 mW (``make
power-breakdown``: all standard cells and macro Liberty 38.06 mW, clock
tree 5.78, hold buffers 1.14, registers 7.83); the clock cells are the
same as at 4559036, and sign-off's clock figures (port registers within
47.0 ps of the mean at SS, worst register clock pin 50.0 ps at TT) and
IR drop (4.65 / 4.77 mV) did not change. The own checks passed again,
with the same figures as above.

Stepping B at 5381bea
---------------------

Change 1's logic checks passed again beside the base's sign-off. Change 2
now takes ``request_addr[2]`` through ``spare_g000_buf_0``,
``spare_g000_buf_1`` and ``spare_g001_buf_0``; the route of both changes
took 40 min 30 s on 12 threads (37 nets touched, 0 violations, peak
38.3 GB), the report and GDS 5 minutes, the sign-off 27 minutes (run
"Release build 7, stepping B sign-off")::

    figures: ... synth_cells=68636 ... cell_area_um2=10965 wire_length_um=3.902e+05 power_mw=118.85 period_ns=1 setup_slack_ns=0.019083 hold_slack_ns=0.005114 timed_endpoints=37928 ...
    SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Slack in ps: func SS +19.1 / +12.6, TT +235.1 / +19.3, FF +278.3 / +5.1;
shift SS +4,730.4 / +12.6, TT +4,786.6 / +19.3, FF +4,812.8 / +5.1 (setup
/ hold). Change 2's path from ``request_addr[2]`` reads +34.4 ps at FF.
The worst hold path at FF ends at ``u_mask.request_data[28]/D`` from
``u_regs.u_slave.request_wdata[28]``: +21.0 ps on the base, +5.1 ps here,
so the whole layout routed again took 16 ps off one path; the review's
+5 ps holds with 0.1 ps to spare. The XOR of every layer below M1::

    xor: PASS, 17 base layers and 19631963 shapes equal

and the spare gates: change 1 ``spare_g004_nor2_0`` (1); change 2 12
(``spare_g018_mux2_0``, ``spare_g015_buf_0``, ``spare_g011_buf_0``,
``spare_g000_flop_0``, ``spare_g000_mux2_0``, ``spare_g000_aoi22_0``,
``spare_g000_nand2_0``, ``spare_g000_nor2_0``, ``spare_g000_buf_0``,
``spare_g000_buf_1``, ``spare_g001_buf_0``, ``spare_g000_mux2_1``).
``make signoff`` at 5381bea ended without an error at about 19:57 (1 h
48 min after the resume).

``make power-breakdown`` on stepping B's report, mW over the window:

================  =====  ==========  =============  ===========  ======
Unit              Clock  Sequential  Combinational  Macro        Total
                                                    (Liberty)
================  =====  ==========  =============  ===========  ======
``u_averager``    0.04   2.02        2.78           4.93         9.76
``u_replay``      0.04   0.83        1.35           4.34         6.55
clock tree        5.78   0.00        0.00           0.00         5.78
``u_rotator``     0.00   2.55        2.33           0.00         4.88
top level         0.02   0.00        3.13           0.00         3.15
``u_estimator``   0.01   0.97        1.60           0.00         2.57
``u_mask``        0.01   0.59        1.08           0.84         2.52
hold buffers      0.00   0.00        1.14           0.00         1.14
``u_turnaround``  0.03   0.08        0.46           0.13         0.70
others            0.00   0.77        0.03           0.00         0.80
All               5.92   7.80        13.90          10.24        37.86
================  =====  ==========  =============  ===========  ======

With the 81.0 mW allowance: 118.85 mW (121.93 mW on release 1.1's
stepping B). Over the whole run (run "Release build 7, whole-run
power", sign-off's power check alone with release 1.1's limits, which
count the whole run): base 104.47 mW, stepping B 104.38 mW.

Working time of a straight run
------------------------------

Adding the stages as they ran, without the stops, the failed sign-offs
and the stepping B built at 4559036: synthesis to placement 13 min, tree
6, global route 19, detailed route 32, fill and report 6, the three ECO
passes 43, 40 and 34, the trim 8, the base's sign-off with the own
checks and stepping B's preparation 26, stepping B's route, report and
GDS 46, its sign-off 27 and the XOR and spare count 3: 303 minutes
(5 h 3 min) on this machine.

Release 1.2
-----------

b0cc459 records the build's figures in ``runs/signoff.csv`` with the
documents. ``signoff run --release`` then ran on each revision from the
project's home, with ``build/`` linked to the build's folder and each
run in an output folder of its own (runs "Release 1.2, base" and
"Release 1.2, stepping B", side by side on 7 threads each, 31 and 35
minutes)::

    SIGNOFF PASS stockerau_avg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stockerau_avg_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed on both (19 of 19 recorded figures each).
``make views`` then built the twelve views of each revision in 3 min
49 s (run "Release 1.2, views").
