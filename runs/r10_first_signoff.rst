First full sign-off
===================

``signoff run`` ran in full, both modes and every corner, on the layout of
the first detailed route (RTL and flow of 07e7cfb), with 4 jobs in 45
minutes::

    SIGNOFF FAIL stockerau_avg (not signed off): 23 passed; failed: rtl, structure, drc, slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the folder where this run was
made. It passes in the project's checkout.

Failures and what followed
--------------------------

``slack``: setup at SS missed by 43.5 ps in the averager's products, as at
global route. Hold missed by up to 23.1 ps at SS, 18.5 ps at TT and 19.1 ps
at FF, on 11, 29 and 80 endpoints. The worst are input ports into their
first registers (``in_valid`` to ``u_input.beat_valid``), whose clocks
arrive 44 ps after the mean arrival that the input budgets count from, and
a few ``core_clk`` to ``axi_clk`` paths within 2 ps. The flow repairs hold
at two corners with global-route parasitics, so these are left to a timing
ECO on the routed database with the extracted parasitics (``make eco``).

``drc``: 801 markers of one rule on the sampled windows::

    fail rule/M6.W.2: 801 of 'Max. vertical width of M6 : 640nm' at (63.19, 120.36) ...; stock blocks have none

Each is the M6 pad of a stacked via where an M5 tie or macro strap meets an
M8 strap. pdngen filled the whole 1.2 um strap width with 15 rows of cuts,
which gave M6 pads 1.15 um high (1.54 um under the 1.6 um straps). The grid
now allows at most seven rows there, and the tallest pad of the new grid is
522 nm (10,647 pads over 640 nm before, none after).

``structure``: the lockup latch of chain 2, the low bits of ``bresp`` and
``rresp`` (always 0, since only OKAY and SLVERR are given), and
``araddr[1:0]`` and ``awaddr[1:0]`` (the byte offset, ignored) were not
listed. Each is now listed under ``[[allow]]`` with its reason.

``rtl``: 196 of 8,108 registers were not matched to the RTL or their next
states differ from it: 16 differ, in the rotation CORDIC's third iteration,
whose inputs come from the first two iterations, and 180 are unmatched,
mostly in the first CORDIC iterations, the estimator's lane sums and the
previous-A-scan reader. Synthesis removed registers that hold constants
(the rotation CORDIC starts from a constant vector) and merged equal ones
(sign extensions). The equivalence of the final netlist with the
synthesized one passes, and so does the bench on both netlists (gatesim),
but the cause of each unmatched register has not been traced. It stands in
the pending list.

``record``: ``runs/signoff.csv`` does not exist yet. It is written with
``--record`` from the run that the README's figures come from.

Figures
-------

==========================  ==========================================
Figure                      First full sign-off
==========================  ==========================================
Setup slack, func SS        -43.5 ps (TT +220.9, FF +276.5)
Hold slack, func            -23.1 ps SS, -18.5 ps TT, -19.1 ps FF
Port skew                   30.2 ps
Clock latency, skew         482 ps, 77.7 ps
Static IR drop              9.18 mV, 1.31%
Power                       139.3 mW, 120.7 mW of it in the macros
Utilization                 54.07%
Cell area                   10,550 um2 (sign-off's count)
DRC                         801 markers of M6.W.2 on 116 of 578 windows
Coverage                    99.9% lines, 99.0% branches
Mutants                     93.3%, control 85.0%
==========================  ==========================================

The DRC deck runs on a sample of windows. The 154,253 markers of the 18
rules that stock blocks also break are not judged by sign-off.
