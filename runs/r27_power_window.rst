Power over the sustained window: from 122.1 mW to under 120 mW
===============================================================

Runs "Release 1.1, window power" (sign-off's power check alone on both
revisions of release 1.1, with the window of the new limits), "Tree for
power" (the tree step alone on release 1.1's placement), "First 1.2
build" (8ed308c, stopped after its tree step) and "Release build 4"
(df4b4f0, ``make signoff`` in a fresh clone with an empty ``build/``).

Where the power went
--------------------

The specification's limits now judge power over the window of sustained
input that the bench prints (``FIGURE workload_from_ns`` 16,525 and
``workload_to_ns`` 27,999 of the run's 28,417 ns). On release 1.1's final
layouts, in the build of "Release build 3"::

    PASS  power        4 of 4 items passed, 590 s
    figures: power_mw=122.14          (base; 107.27 over the whole run)
    figures: power_mw=121.93          (stepping B; 107.19 over the whole run)

``make power-breakdown`` on the base's report, in mW over the window:

================  =====  ==========  =============  ===========  ======
Unit              Clock  Sequential  Combinational  Macro        Total
                                                    (Liberty)
================  =====  ==========  =============  ===========  ======
``u_averager``    0.04   1.92        4.22           4.93         11.10
clock tree        7.14   0.00        0.00           0.00         7.14
``u_replay``      0.03   1.37        1.33           4.34         7.07
``u_rotator``     0.00   2.58        2.29           0.00         4.87
top level         0.11   0.00        2.90           0.00         3.00
``u_mask``        0.01   0.97        1.15           0.84         2.97
``u_estimator``   0.01   0.99        1.65           0.00         2.65
``u_turnaround``  0.03   0.08        0.80           0.13         1.05
hold buffers      0.00   0.00        0.48           0.00         0.48
others            0.00   0.81        0.00           0.00         0.81
All               7.35   8.71        14.83          10.24        41.14
================  =====  ==========  =============  ===========  ======

The allowance of 81.0 mW comes on top. Leakage of the standard cells is
0.25 mW at the typical corner, so threshold voltages hardly matter here.
Three lines of the report point to changes:

* Clock tree, 7.14 mW. The 208 register leaves, all BUFx24 in SLVT, draw
  3.45 mW of internal power for about 17 fF of load each.
* Registers. A flop that is clocked while it holds draws about 1.25 uW
  (a flop with full data activity about 1.8 uW). 1,135 flops in the replay
  buffer, the noise mask, the rotator and the estimator load in a small
  share of the cycles.
* ``u_averager`` combinational, 4.22 mW. The cone of the 1/N product
  registers draws 1.98 mW and the repair buffers on the sums 1.27 mW,
  while the products are used only in last repeats (4 of the workload's
  10 A-scans).

The changes
-----------

* Register leaves of BUFx12f in LVT, which is as fast as BUFx24 in SLVT at
  17 fF and takes about a third of its internal energy (d265aa8). Leaves
  whose loads see more than 45 ps of slew at SS after the tree go back to
  BUFx24 (df4b4f0).
* Both clock ports at the middle of the north edge, above the tree root
  (d265aa8). From the east end the clock took three repair buffers and
  about 160 ps to the root.
* Clock gates on the registers that hold, enabled by their load
  conditions (98f9163), proved against ungated references by
  ``formal/register_gate.sby``.
* A gated copy of the averager's sums for the 1/N multipliers, loaded only
  for last repeats (90ba8e4), proved against release 1.1's averager at the
  ports by ``formal/averager_isolation.sby``.

Tree for power
--------------

The tree step alone on release 1.1's placement, project's clock report
at SS:

==========================================  ==========  ==========  ==========  ==========
Figure                                      BUFx24 SL   BUFx12f L   BUFx16f L   BUFx12f L,
                                            (1.1)       leaves      leaves      ports moved
==========================================  ==========  ==========  ==========  ==========
Mean leaf arrival (ps)                      427.0       423.6       427.0       393.6
Register-leaf spread (ps)                   66.5        76.8        76.0        74.2
Furthest port register (ps)                 29.7        34.9        32.8        29.1
Setup WNS at SS after the repair (ps)       +20.6       +12.9       +17.9       +20.0
==========================================  ==========  ==========  ==========  ==========

With default activity, the clock group's estimate at TT on placement
parasitics fell from 14.3 to 11.6 mW with the BUFx12f leaves. BUFx16f
gave no better spread, so BUFx12f was kept. With the heavy leaves back to
BUFx24 (11 of them) the last column became 393.5, 72.5 and 29.0 ps.

First 1.2 build
---------------

The tree step of the first clean build with all four changes (8ed308c)
gave setup -9.2 ps at SS (TNS -19.9 ps)::

    Startpoint: u_rotator.difference[3]$_DFF_P_
    Endpoint: u_rotator.bin[0].q_difference_low[21]$_DFF_P_
    ...  u_rotator.u_coefficient_gate.u_icg/GCLK   382.7
    ...  u_rotator.difference[3]$_DFF_P_/CLK       439.4
    ...  u_rotator.bin[0].q_difference_low[21]$_DFF_P_/CLK  379.5 (next edge less 1,000)
                              -9.2   slack (VIOLATED)

Behind their gate the rotator's coefficients launched about 60 ps after
the product registers that they feed, on the design's longest paths, for
0.07 mW. They went back to the free tree (df4b4f0). Of the other new
gates, the worst setup from or into their registers was +24.9 ps, and
hold at FF +10.0 ps. The same build's worst leaf (``clkbuf_leaf_35``,
31 loads) took 75 ps, with a port register 44.5 ps from the mean
arrival, which the leaf rule above now catches. The build was stopped
after its tree step, and its resumed run (below) was stopped in global
route once these were seen.

Release build 4
---------------

``git clone`` of df4b4f0 into a new folder, an empty ``build/``, then
``make signoff`` (started 14:33:20). The run was stopped after the tree
step had finished (14:54:28, by a script that waited for the global-route
log), a second fresh clone of the same commit was given the same
``build/`` folder, and ``make signoff`` was started there (15:00:16)::

    make[2]: Nothing to be done for 'place'.
    make[2]: Nothing to be done for 'cts'.
    /opt/orfs/flow/scripts/flow.sh 5_1_grt global_route

Synthesis, floorplan, placement and the tree did not run again, and their
results kept their checksums (``1_2_yosys.v``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb`` and ``4_cts.sdc``, read before and after).

Tree and global route, project's clock report at SS:

=======================================  ================  ================
Figure                                   Release 1.1       Release build 4
                                         (build 3)
=======================================  ================  ================
Tree: branches before the padding        54, 337 to 430    65, 304 to 426
                                         ps                ps
Tree: padding buffers                    95                328
Tree: mean leaf arrival                  427.0 ps          439.9 ps
Tree: register-leaf spread               66.5 ps           70.7 ps
Tree: furthest port register             29.7 ps           36.9 ps
Tree: setup WNS at SS, hold WNS at FF    +20.6, +8.6 ps    +8.3, +7.6 ps
Tree: cells added by post-tree repair    3,670             5,458
Global route: mean leaf arrival          449.5 ps          458.8 ps
Global route: register-leaf spread       74.7 ps           69.4 ps
Global route: setup WNS, TNS at SS       -13.6, -26.5 ps   -13.2, -19.3 ps
Global route: hold WNS at FF             +3.4 ps           +9.3 ps
=======================================  ================  ================

Global route had no overflow, and detailed route ended with 0 violations
after 53 minutes. The insertion rose although the ports moved: the gated
branches, eleven more of them, hang from the gate tree below the root,
and the latest of them (426 ps before the padding) sets every branch.
The free register tree took seven padding stages at its entry (about
160 ps).

Power on the routed base before the ECO passes, sign-off's power check
alone (``-D variant=base``)::

    PASS  power        4 of 4 items passed
    figures: power_mw=118.64

=========================  ============  ============
Unit or group, mW, window  Release 1.1   Release 1.2
                           (final base)  (routed base
                                         before ECO)
=========================  ============  ============
clock tree                 7.14          5.54
``u_averager``             11.10         9.80
``u_replay``               7.07          6.49
``u_mask``                 2.97          2.56
hold buffers               0.48          0.88
top level                  3.00          3.17
other units                9.38          9.20
Clock group                7.35          5.68
Registers                  8.71          7.85
Other standard cells       14.83         13.88
SRAM macros, Liberty       10.24         10.24
Total with the allowance   122.14        118.64
=========================  ============  ============

The averager's combinational power fell from 4.22 to 2.82 mW, the replay
buffer's registers from 1.37 to 0.84 mW and the mask's from 0.97 to
0.58 mW. The hold buffers that the new gated branches need took 0.40 mW
of it back.

ECO passes
----------

The first pass read setup +15.5 ps and hold -4.1 ps at the routed base's
extracted parasitics, swapped no cell to SLVT, added 38 hold buffers and
split six clock nets, five of them leaves whose register pins saw 59.8 to
92.1 ps of slew at SS::

    [INFO FLW-0974] clknet_leaf_61_clk_regs: 15 of its loads up to 92.1 ps of slew moved to clock_split_2

Its route took about an hour on 8 threads, beside the function checks
and a CI flow run. The second pass started from setup +13.2 ps and hold
+4.6 ps, removed 43 hold buffers, added 170, swapped 2 cells to SLVT and
moved clock buffers onto the SRAM channels' straps. After its repair, on
the first pass's parasitics, it read setup +17.0 ps and hold +12.0 ps.

The trim, its report and the GDS followed, and the run was stopped at
18:17:07 as the base's sign-off began, with the base's final layout
complete. Sign-off, the own checks and stepping B have not run on it yet,
so the power of the final layouts, and that of stepping B, are not
measured.
