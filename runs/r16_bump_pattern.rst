Bump pattern and macro straps
=============================

The project's share analysis failed on the layout after the hold ECO for
VSS, with every VDD share within its budget::

    VSS  mesh and bumps   11.14 mV (1.59%)  budget  9.00 mV  FAIL
    VSS  via stacks        3.60 mV (0.51%)  budget  2.10 mV  FAIL
    VSS  rails and ties    3.34 mV (0.48%)  budget  2.90 mV  FAIL
    VSS  total            11.76 mV (1.68%)  budget 14.00 mV  pass

Cause
-----

The VSS bumps formed the VDD lattice moved half a pitch in both directions,
so they lost a column and a row inside the die: 18 VSS bumps against 28 VDD,
with the outermost VSS bumps 44 um from the west and east edges against 19
um for VDD. The VDD rows at 9.645 um from the south and north edges also
brought those pads within 1.7 um of the edge. The worst VSS mesh node was in
the south-west corner. The worst via stacks were those over the macros
nearest a feed point, where most of a bump's current enters the macro row.
They had at most seven rows of cuts to keep M6.W.2 clean, and the macros had
four pairs of M5 straps each, so few stacks shared that current.

Fix
---

Both rails now have 21 bumps, seven columns by three rows on their own 50 um
grid, with VDD and VSS rows alternating 25 um apart and each VSS bump one
mesh slot (25/7 um) east of its VDD column, so that it lies on a VSS strap.
Every 16 um pad is at least 8 um inside the die. The pattern is centred, so
the outermost bumps of both rails are 17.5 or 21.1 um from the west and east
edges. The widened M9 straps stop at 1.5 um, because the straps of both
rails now widen side by side. The macro grid has M5 straps every 0.695 um
(23 over each macro) in place of eight, which gives nearly three times the
stacks under each bump, each still within seven rows of cuts.

Tool lines
----------

The flow was run on the current synthesized netlist (identical to that of
the final layout) with ``make floorplan``, ``make place`` and ``make cts``
at 3 cores. The grid step printed::

    [INFO FLW-0910] 7 x 3 bumps a rail, VDD at (17.504 + 50i, 22.145 + 50j), VSS 3.571 um east and 25 um north of each
    [INFO FLW-0911] M5 ties every 4.066 um, 12 to a macro pair
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

``make ir-shares`` on that placed database::

    VDD  mesh and bumps    3.40 mV (0.49%)  budget  9.00 mV  at (35.342, 7.860)  pass
    VDD  via stacks        1.23 mV (0.18%)  budget  2.10 mV  at (59.676, 22.657)  pass
    VDD  rails and ties   10.65 mV (1.52%)  budget  2.90 mV  at (208.602, 94.770)  FAIL
    VDD  total            14.18 mV (2.03%)  budget 14.00 mV  at (208.602, 94.770)  FAIL
    VSS  mesh and bumps    6.11 mV (0.87%)  budget  9.00 mV  at (34.647, 11.432)  pass
    VSS  via stacks        1.93 mV (0.28%)  budget  2.10 mV  at (78.448, 54.915)  pass
    VSS  rails and ties    6.50 mV (0.93%)  budget  2.90 mV  at (208.602, 95.040)  FAIL
    VSS  total             9.03 mV (1.29%)  budget 14.00 mV  at (208.602, 95.040)  pass
    ir shares: FAIL

Results
-------

"Before" is the previous layout (final layout of af6543e) at each stage
with the committed grid and sources. "After" is this flow, run on through
``make cts`` at 3 cores, except in the final column, which is the previous
layout's final database with the grid rebuilt by pdngen, an estimate that
ignores the routed signal wires.

=====================  ======  ==============  ==============  ==============
Share (mV)             Budget  Placed          After the tree  Final
                               before, after   before, after   before, after
=====================  ======  ==============  ==============  ==============
VDD mesh and bumps     9.0     3.75, 3.40      3.75, 3.39      3.82, 3.79
VDD via stacks         2.1     1.72, 1.23      1.70, 1.22      1.73, 1.28
VDD rails and ties     2.9     4.08, 10.65     1.96, 1.91      2.11, 2.26
VDD total              14.0    7.32, 14.18     4.89, 4.33      5.45, 5.12
VSS mesh and bumps     9.0     10.68, 6.11     10.64, 6.10     11.14, 6.20
VSS via stacks         2.1     3.52, 1.93      3.51, 1.92      3.60, 1.99
VSS rails and ties     2.9     7.24, 6.50      3.00, 1.98      3.34, 2.71
VSS total              14.0    11.27, 9.03     11.23, 6.51     11.76, 6.93
=====================  ======  ==============  ==============  ==============

After the tree of this flow::

    VDD  mesh and bumps    3.39 mV (0.48%)  budget  9.00 mV  at (35.342, 7.860)  pass
    VDD  via stacks        1.22 mV (0.17%)  budget  2.10 mV  at (59.676, 22.657)  pass
    VDD  rails and ties    1.91 mV (0.27%)  budget  2.90 mV  at (118.071, 66.150)  pass
    VDD  total             4.33 mV (0.62%)  budget 14.00 mV  at (93.879, 81.270)  pass
    VSS  mesh and bumps    6.10 mV (0.87%)  budget  9.00 mV  at (34.647, 11.432)  pass
    VSS  via stacks        1.92 mV (0.27%)  budget  2.10 mV  at (78.448, 54.915)  pass
    VSS  rails and ties    1.98 mV (0.28%)  budget  2.90 mV  at (220.644, 77.760)  pass
    VSS  total             6.51 mV (0.93%)  budget 14.00 mV  at (35.252, 22.944)  pass
    ir shares: pass

On both placed databases the rails and ties share misses beside the
averager's scale clock gate (``u_scale_gate.u_icg``), which drives its
whole gated net before the tree is built. In the new placement it stands at
(208.6, 94.8) um, and its own VDD pin reads 14.18 mV, which also takes the
VDD total over 14 mV. After the tree that load is spread over its buffers.
The VSS shares stay above the VDD ones because the macro row lies under two
rows of VDD bumps and one of VSS. The worst VSS stack leaves 0.18 mV of the
via share after the tree, and 0.11 mV in the final estimate.

Grid changes tried
------------------

Each was built with pdngen on the previous layout's placed database and
judged with the new bump pattern.

======================================================  ==========  ============
Change                                                  VSS vias    VSS mesh
                                                        (mV)        (mV)
======================================================  ==========  ============
Four pairs of macro straps (old macro grid)             2.97        7.30
Macro straps every 1.045 um                             2.41        6.52
Macro straps every 1.045 um, eight rows of cuts         2.43        6.48
Macro straps every 0.695 um                             1.93        6.11
======================================================  ==========  ============

At 1.6 um, pdngen dropped 21 of the 47 VSS M9 straps, every one beside a
widened VDD strap. Split cuts on M6 and M7 (``-split_cuts``) put 36 single
cuts with isolated pads at each crossing in place of an array of 42, and
were not pursued.

Checks
------

The supply check of the flow (``POST_PDN_TCL``) passed after the grid, as
above, and again with the cell rails after detailed placement. On the
database after the tree, the smallest cut spacing in the grid's vias is the
same as in the previous layout: 0.046 um on V5 to V7 (cut pitch 0.078 um)
and 0.074 um on V8 (0.114 um). The widest M6 pad is 0.522 um, within the 640
nm of M6.W.2, and the widest M9 strap 1.5 um. Sign-off's ``grid`` check
passed on the placed database (7 of 7 items) and its ``macros`` check on the
database after the tree (11 of 11), each read as the layout by ``-D
variant`` in a run of its own. On the database after the tree ``grid``
failed only because the 10,330 supply pins of the cells that the repair
after the tree added are not yet joined, which the flow does in its final
report step.

Not checked
-----------

No routing was run, so DRC of the new grid, the routability of the denser M5
over the macros and sign-off's ``ir`` check, which needs the workload's
power on the routed layout, are left to the next layout. ``signoff run
--early`` runs no grid or IR check. All figures rest on a uniform toggle
rate and the macros at the specification's figures, and are estimates.
