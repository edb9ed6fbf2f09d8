Static IR drop by share of the budget
=====================================

The drop of each rail was split into the three shares of the specification's
supply grid (mesh and bumps 7.0 mV, via stacks 2.1 mV, rails and ties 4.9
mV, 14 mV in all) with ``make ir-shares``. The analysis used the typical
libraries at 0.70 V, M8 and M9 at sign-off's 0.01 ohm/um, the macros at 6 mW
and 3 mW, the feed points of the sign-off configuration, and every net at
0.5 toggles a cycle, because no workload activity exists yet. Two databases
were read: the first placement (no clock tree) and a later placement after
clock-tree synthesis, before timing repair.

Tool lines
----------

Placed, flow grid::

    [INFO FLW-0983] no activity file, every net at 0.5 toggles a cycle
    Total power      : 1.33e-01 W
    VDD  mesh and bumps    3.41 mV (0.49%)  budget  7.00 mV  at (38.147, 30.526)  pass
    VDD  via stacks        0.65 mV (0.09%)  budget  2.10 mV  at (111.521, 58.903)  pass
    VDD  rails and ties    5.61 mV (0.80%)  budget  4.90 mV  at (208.440, 90.990)  FAIL
    VDD  total             8.53 mV (1.22%)  budget 14.00 mV  at (208.440, 90.990)  pass
    VSS  mesh and bumps   10.04 mV (1.43%)  budget  7.00 mV  at (2.965, 55.526)  FAIL
    VSS  via stacks        1.49 mV (0.21%)  budget  2.10 mV  at (36.521, 33.903)  pass
    VSS  rails and ties    4.78 mV (0.68%)  budget  4.90 mV  at (208.440, 90.720)  pass
    VSS  total            10.50 mV (1.50%)  budget 14.00 mV  at (10.520, 44.064)  pass

After clock-tree synthesis, flow grid::

    Total power      : 1.32e-01 W
    VDD  rails and ties    1.60 mV (0.23%)  budget  4.90 mV  at (69.147, 72.090)  pass
    VDD  total             3.57 mV (0.51%)  budget 14.00 mV  at (94.014, 13.770)  pass
    VSS  mesh and bumps    7.95 mV (1.14%)  budget  7.00 mV  at (2.965, 62.670)  FAIL
    VSS  rails and ties    2.00 mV (0.29%)  budget  4.90 mV  at (25.758, 43.200)  pass
    VSS  total             8.30 mV (1.19%)  budget 14.00 mV  at (10.520, 44.064)  pass
    ir shares: FAIL

Cause
-----

In the band a cell is fed over an M1 and an M2 rail, both 18 nm wide and 28
ohm/um together, from the nearest M2 to M5 stack on a tie, 4.07 um apart.
For the band's average load that path drops well under 1 mV. It drops more
only under a cell that draws much current. On the placed database these are
the three clock gates, which still drive their whole gated nets before the
tree is built (``u_scale_gate`` 165 uW, ``u_accumulate_gate`` 160 uW,
``u_pipe_gate`` 98 uW). All seven cell pins over 4 mV on VDD sit beside the
first two. Once the tree is built the load is spread over its buffers, and
the worst rail share falls to 1.6 mV on VDD and 2.0 mV on VSS, both in macro
channels rather than in the band. With every net at 1.0 toggle a cycle, the
bound without glitches, it is 3.2 and 3.3 mV.

The earlier estimate put the cause in the rails because its test with M8 and
M9 at a tenth of their resistance changed nothing. That test set the layers
and then ran ``set_layer_rc`` on M8 and M9, which wrote the old values back,
so the mesh was never changed. Run with OpenSTA's activity propagated from
the inputs (290 mW, adder cells at 30 times the average), this analysis
finds its worst points where the estimate did, near (160, 131) and (163,
123), and 16.6 of the 30.4 mV on VDD and 19.9 of the 33.4 mV on VSS lie in
the mesh.

The binding share is now the mesh on VSS. Its worst point is at the west
edge of the die, 41 um from the first column of VSS bumps, and with every
net at 0.1 toggles it passes (6.46 mV). The outermost VSS bumps are 44 um
from the west and east edges and 35 um from the south and north edges,
against 19 and 10 um for VDD. M8 and M9 carry no signals, so a fix there
costs no routing tracks, but the straps are nearly as wide as pdngen's 2 um
spacing to the other net allows. Widening the 1.2 um straps to 1.4 um gave
7.90 mV after the tree, against 7.95 mV, so the share is set by the VSS bump
pattern.

Grid changes tried
------------------

Each change was built with pdngen on a copy of the database and judged by
the same target. Tracks are the M5 tracks across the die, at y = 120 um in
the band, that supply wires block (7,054 in all).

=================================  ======  ======  ======  ======  ======  ======
Grid (database)                    VDD     VSS     VSS     VDD     VSS     M5
                                   rails   rails   mesh    total   total   tracks
                                   (mV)    (mV)    (mV)    (mV)    (mV)
=================================  ======  ======  ======  ======  ======  ======
Flow grid (placed)                 5.61    4.78    10.04   8.53    10.50   18.6%
Three V4 cuts a stack (placed)     5.86    5.04    10.04   8.76    10.50   18.6%
0.12 um pairs, 2.568 um (placed)   4.84    5.29    9.99    8.06    10.45   17.6%
0.12 um pairs, 2.122 um (placed)   4.73    4.49    10.00   7.49    10.46   22.2%
Flow grid (tree)                   1.60    2.00    7.95    3.57    8.30    18.6%
0.12 um pairs, 2.568 um (tree)     1.06    1.16    8.32    3.78    8.66    17.6%
0.12 um pairs, 2.122 um (tree)     0.81    0.99    8.34    3.65    8.67    22.2%
=================================  ======  ======  ======  ======  ======  ======

The wide M4 to M5 power via puts one bar cut on each stack. Replacing it by
three square cuts (``-dont_use_vias M5_M4widePWR0p864``) raised the drop, so
the analysis already credits the bar with more than three cuts and V4 is not
the limit. Narrow pairs (0.12 um, 0.072 um apart) at 19 steps to a macro
pair take no more tracks than the flow's pairs and lower the rail share by a
third after the tree. They raise the VSS mesh share by 0.4 mV, probably
because they hold less M5 metal beside M9, and on the placed database
``u_scale_gate`` then lies 0.88 um from its nearest VSS tie instead of 0.36
um. At 23 steps they meet the rail share on the placed database too, for 251
more blocked M5 tracks (3.6 points).

The band's grid is therefore kept as the flow builds it. The rails and ties
share holds after the tree with 2.9 mV to spare at 0.5 toggles and 1.6 mV at
1.0. The narrow pairs at 23 steps stay ready should the workload show a
concentrated load that the share cannot carry.

Bad input
---------

With every second bump removed from the feed points (14 VDD and 9 VSS bumps)
and every net at 0.1 toggles, the same database fails, where the full
pattern passes::

    VSS  mesh and bumps   10.15 mV (1.45%)  budget  7.00 mV  at (333.013, 19.814)  FAIL
    ir shares: FAIL
    make: *** [flow/ir.mk:37: ir-shares] Error 1

Not checked
-----------

The workload's activity, the routed database and its parasitics were not
available, so every figure rests on a uniform toggle rate and is an
estimate, with the macros at the specification's figures and a typical-only
SRAM view. The grid changes were not run through DRC. The via share pairs an
M8 node with the M5 nodes within 0.3 um, and the rail share compares a cell
pin with the nearest M5 node on its row, so both are read from the nodes and
not from the resistors between them. Reading a VCD was tried only on a
two-signal file, and nets that a workload file leaves out fall back to
OpenSTA's propagation.
