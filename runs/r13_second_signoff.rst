Sign-off of the second layout
=============================

``signoff run signoff/stockerau_avg.toml -D variant=base`` ran in full on the
second layout before its hold ECO (RTL b27b15f, flow of bcae12a), with 2
jobs in 67 minutes beside the ECO's routing::

    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: rtl, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Against the first full sign-off, the seven-row via stacks cleared DRC, the
allowances cleared structure, and the RTL changes met setup::

    PASS  drc          3 of 3 items passed, 3970 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 94517 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  structure    7 of 7 items passed, 34 s
    PASS  clocks       16 of 16 items passed, 2149 s
    FAIL  slack        30 of 36 items passed, 1279 s
            fail hold/func/SS: -0.024625 ns (at least 0), in_data[33] to u_input.beat_data[33]$_DFF_P_/D; 16 of 18668 endpoints miss, by 0.143 ns in all
            fail hold/func/TT: -0.02218 ns (at least 0), in_data[33] to u_input.beat_data[33]$_DFF_P_/D; 60 of 18668 endpoints miss, by 0.3656 ns in all
            fail hold/func/FF: -0.0242 ns (at least 0), in_data[33] to u_input.beat_data[33]$_DFF_P_/D; 172 of 18668 endpoints miss, by 1.26 ns in all
    FAIL  rtl          5 of 6 items passed, 2583 s
            fail registers: 306 of 8519 registers' next states differ from the RTL: ...

Shift mode misses the same hold paths, and no setup path in either mode.
The hold misses went to the ECO (record "Hold ECO"). The rtl failure grew
from 196 to 306 registers against the first sign-off: the six scale copies
of the averager are named after other wires in the netlist (one of them
``scale_table``) and are not matched. The ``record`` check needs
``runs/signoff.csv``, which is written by the run that the README's figures
come from.

=================================  ====================  =====================
Figure                             First full sign-off   Second layout
=================================  ====================  =====================
Setup slack, func SS / TT / FF     -43.5 / +220.9 /      +1.4 / +223.1 /
(ps)                               +276.5                +260.7
Hold slack, SS / TT / FF (ps)      -23.1 / -18.5 / -19.1 -24.6 / -22.2 / -24.2
Port skew                          30.2 ps               45.6 ps
Clock latency, skew, slew          482 ps, 78 ps, 45 ps  531 ps, 129 ps, 30 ps
Static IR drop                     9.18 mV, 1.31%        9.92 mV, 1.42%
Power                              139.3 mW              139.7 mW
Utilization                        54.07%                54.37%
Cell area (sign-off)               10,550 um2            10,716 um2
DRC markers in judged rules        801                   0
Synthesized cells                  68,582                71,004
Coverage, lines / branches         99.9% / 99.0%         99.9% / 99.0%
Mutants, all / control             93.3% / 85.0%         96.7% / 85.0%
=================================  ====================  =====================

The port skew (45.6 ps) is within sign-off's 5% of the period but has only
4.4 ps to spare, a result of the wider ``core_clk`` leaf spread.
