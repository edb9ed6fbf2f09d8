First detailed route and GDS
============================

The database of the first global route (bf97903, setup -54.2 ps at global
route) was taken through detailed routing, filler cells, the final report
and the GDS with 8 threads, to have a whole layout for a first sign-off run
while the RTL was changed for the setup misses.

The router started from 9,801 violations after its first pass and cleared
them in its later passes::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 9801 violations.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 384047 um.
    Elapsed time: 46:01.76[h:]min:sec. CPU time: user 19533.82 sys 955.02 (741%). Peak memory: 34625860KB.

=============================  ==========================
Figure                         First detailed route
=============================  ==========================
Router violations              0
Wire length                    384,047 um (M2 112 mm, M3 144 mm)
Detailed routing time          46 min, 8 threads
Peak memory                    34.6 GB
Cells, fillers and macros out  89,049
Filler cells                   142,300 (22,655 um2)
=============================  ==========================

The router's peak memory sets how runs share the machine: a second
detailed route cannot run beside this one in 48 GB. The flow's own final
report put the static drop at 3.3% with its default feed over every top
strap, which is not the bump pattern. Sign-off's analysis with the bumps as
feed points gave 1.31% (run "First full sign-off").
