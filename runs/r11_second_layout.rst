Second layout
=============

The RTL of b27b15f clocks the averager's scale copies by the scale gate, and
the flow of bcae12a limits the M5 to M8 via stacks to seven rows of cuts.
The design was taken from synthesis to GDS with 6 threads up to global
route and 8 for detailed routing.

Setup is met from the tree onwards. Before repair, placement now missed by
11.0 ps (26.2 ps in the run of 27374c8), and the failing paths after the
tree and at global route no longer start at the scale copies::

    [INFO FLW-0967] slow: setup WNS 6.2 ps TNS 0.0 ps, hold WNS -5.0 ps TNS -18.1 ps     (after the tree)
    [INFO FLW-0967] fast: setup WNS 262.9 ps TNS 0.0 ps, hold WNS -23.1 ps TNS -426.8 ps
    [INFO FLW-0967] slow: setup WNS 0.6 ps TNS 0.0 ps, hold WNS 19.7 ps TNS 0.0 ps       (global route)
    [INFO FLW-0967] fast: setup WNS 278.6 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps

Hold repair after the tree stopped at -23 ps on scan shift paths into the
rotator (``RSZ-0064``), and the repair at global route cleared it. The
router cleared 18,136 violations after its first pass to none::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 389625 um.
    Elapsed time: 42:11.38[h:]min:sec. CPU time: user 17844.71 sys 843.25 (738%). Peak memory: 32922476KB.

With the extracted parasitics of the routed layout and the constraints read
against the final tree (the first step of ``make eco``), setup was +1.4 ps
and hold -23.5 ps at the flow's corners.

==================================  =================  =================
Figure (slow corner unless noted)   First layout       Second layout
==================================  =================  =================
RTL and flow                        bf97903            bcae12a
Placement WNS, after repair (ps)    -3.9               +40.1
After the tree, WNS / TNS (ps)      -40.4 / -960.1     +6.2 / 0
Global route, WNS / TNS (ps)        -54.2 / -1,324.6   +0.6 / 0
Global route overflow               0                  0
Hold at FF, global route (ps)       9.8                9.5
Routed, extracted: setup / hold     -43.5 / -21.9      +1.4 / -23.5
Router violations                   0                  0
Wire length                         384,047 um         389,625 um
Cells (fillers, macros out)         89,049             89,821
Cell area                           10,856 um2         11,022 um2
core_clk register leaf spread       82.0 ps            114.0 ps
==================================  =================  =================

The ``core_clk`` register leaves spread further than in the first layout,
from 499 to 613 ps at the slow corner. Levels are now balanced across the
clock gates, but the free register tree itself holds most of the spread.
Sign-off's clock check on the final layout gives the figure that counts
(run "Final sign-off").
