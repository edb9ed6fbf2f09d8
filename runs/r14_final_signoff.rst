Final sign-off
==============

``signoff run signoff/stockerau_avg.toml --record`` ran in full on the
layout after the hold ECO (RTL b27b15f, flow and ECO of af6543e), with 4
jobs in 40 minutes, beside the project's own checks::

    SIGNOFF OPEN stockerau_avg (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes but ``rtl``, which is on the pending list with the same
figure as on the second layout (306 of 8,519 registers not proved). The
figures of the run were written to ``runs/signoff.csv`` for the ``record``
check of later runs.

=============================  ===============================================
Figure                         Final sign-off
=============================  ===============================================
Setup slack, func              +0.5 ps SS, +230.2 ps TT, +269.9 ps FF
Setup slack, shift             +4.751 ns SS, +4.813 ns TT, +4.841 ns FF
Hold slack, func and shift     +20.9 ps SS, +13.7 ps TT, +3.8 ps FF
Port skew                      44.6 ps
Clock latency, skew, slew      531 ps, 129 ps, 30 ps
Static IR drop                 9.94 mV, 1.42%
Power                          139.8 mW on the workload
Utilization                    54.47%
Cell area (sign-off)           10,767 um2
Macro area, core area          18,960 um2, 55,143 um2
DRC markers in judged rules    0 (deck on 116 of 578 windows)
Wire length, router markers    390,818 um, 0
=============================  ===============================================

The project's own checks on the same layout (``make own-checks``)::

    check_floorplan: 18 passed, 0 failed
    SCAN PASS: 10 chains shifted 1048 cycles
    four_state_sim: PASS, no control output unknown after reset
    VSS  mesh and bumps   11.14 mV (1.59%)  budget  9.00 mV  at (2.965, 6.072)  FAIL
    VSS  via stacks        3.60 mV (0.51%)  budget  2.10 mV  at (36.407, 33.903)  FAIL
    VSS  rails and ties    3.34 mV (0.48%)  budget  2.90 mV  at (74.034, 79.380)  FAIL
    VSS  total            11.76 mV (1.68%)  budget 14.00 mV  at (10.520, 44.064)  pass
    ir shares: FAIL

The IR share check runs at a uniform 0.5 toggles a cycle, above the
workload's activity, and its worst VSS mesh drop lies at the south-west
corner, 44 um from the nearest VSS bump column. The via stack share rose
with the seven-row stacks. The check's miss stands in the pending list.

For 54% utilization, the final cell area (sign-off's 10,767 um2) and the
macros (18,960 um2) need a core of 55,052 um2. A 2:1 die with the 2.16 um
core inset is then 338.30 x 169.15 um (core 333.98 x 164.83 um). The die in
use, 338.58 x 169.29 um, gives 54.47%.
