Stepping B
==========

``make stepb`` applied the two metal-only changes to the final database of
the ECO layout (run "Hold ECO and final sign-off"): change 1 alone as the
ORFS variant ``stepb1``, then change 2 on top of it as ``stepb``. Each
change is a script in ``eco/`` that takes spare gates by name from
``runs/spare_cells.csv`` and moves pins between nets, and
``flow/scripts/stepb_eco.tcl`` routes the nets that it touched.

===============  ======  ====================================  ============  ==========
Change           Gates   Spare cells                           Nets routed   New wire
===============  ======  ====================================  ============  ==========
Phase clear      1       ``spare_g004_nor2_0``                 6             133 um
Saturation flag  7       ``spare_g000_flop_0``, ``mux2_0``,    28            590 um
                         ``mux2_1``, ``aoi22_0``, ``nand2_0``,
                         ``nor2_0``; ``spare_g038_mux2_0``
===============  ======  ====================================  ============  ==========

The phase clear is a NOR2 of the true phase-reference and first-repeat
flags of the phase-add stage, which takes over the 17 loads of the inverted
clear (16 running-phase bits and the log stage's clock gate). The flag is
held inverted in a spare scan flop, which keeps its clock and chain. An
AO22 at the averager forms the inverted set term, an AO22 and an AOI22 at
the register file the next state with the core reset, and a NAND2, a NOR2
and an AO22 OR the flag into the read data register's bit 2 when STATUS is
read. ID bit 8 moved from its tie-low cell to the tie-high cell of group
g000. Each change used far fewer than its 30 gates.

Routing
-------

The first attempt destroyed the touched nets' wires and ran the detailed
router on the whole routed layout, with fresh global routes. The router
took 34 GB and worked over every net::

    [INFO DRT-0199]   Number of violations = 466.
    [INFO DRT-0267] cpu time = 01:26:12, elapsed time = 00:29:21, memory = 33069.05 (MB), peak = 33498.27 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 466 violations.
        elapsed time = 00:12:09, memory = 33228.95 (MB).

It was stopped in the second iteration. The ECO now holds every untouched
signal and clock net: each is made special, its guides of the base routing
are cleared, and its wires and vias are copied as obstructions, so that
both routers see them and route only the touched nets. The router still
writes the held nets back from its own copy, so their wires are kept aside
as global wires and put back, and the script compares each held net's wire
code with the one before and stops on any difference. It also stops if an
instance was added, moved or resized. Two smaller faults were met on the
way: the held nets' old guides made the router route them (``DRT-0218``),
and its own pin access crashed writing the held pins back (signal 11 in
``updateDbAccessPoints``), so the base's access points are kept with
``-no_pin_access``.

The router ends without a marker, but it does not keep corner spacing to
the held wires. Sign-off's routing check found two markers::

    fail rules/Corner_Spacing/M2: 1 in .../violations.txt: eco_phase_clear_n and net12598 at 26.617 76.275 um
    fail rules/Corner_Spacing/M4: 1 in .../violations.txt: spare_g038_low_0 and u_averager.shift[1].shifted[20] at 208.841 110.580 um

Holding the wires as special wires of their own nets instead gave six
(three on M2, two on M3, and the same one on M4), so the obstructions were
kept. Both markers stand in the pending list. The next attempt is to
release the held nets whose wires lie near the new ones, with their wires
and fresh guides, so that the router can repair them.

==================  =====================  ====================
Detailed routing    Change 1 (``stepb1``)  Change 2 (``stepb``)
==================  =====================  ====================
Elapsed, 3 threads  53 s                   5 min 11 s
Peak memory         8.6 GB                 18.4 GB
Markers             54, then 0             33, then 0
Held nets           79,484                 79,468
==================  =====================  ====================

Base layers
-----------

``make xor`` compares every layer below M1 of both layouts with the base's
GDS (17 layers, 19,597,604 shapes), and passed on both::

    xor: PASS, 17 base layers and 19597604 shapes equal

It failed as it should on a copy of the base GDS with one NAND2x1 moved
0.216 um, with differences on 12 of the 17 layers at that cell.

Sign-off
--------

The equivalence and logic checks judge each layout against its own patched
RTL copy, resynthesized into the variant's folder. Change 1 alone
(``-D variant=stepb1 -D step=phase_clear --only logic``) passed size,
structure, crossings, equiv and frozen. Stepping B was signed off without
coverage and mutants, which the patched RTL's own configuration runs::

    SIGNOFF FAIL stockerau_avg_b (not signed off): 25 passed; failed: rtl, routing, record; not applicable: antenna; not run: coverage, mutants, rebuilt, levels, faults

``rtl`` fails on the same 306 registers as the base (16 differ, 290
unmatched, the same names), none of them in the rewired logic, and stands
in the pending list beside the base's row. ``routing`` failed on the two
corner spacings above, and is pending too. ``record`` has no row for ``stockerau_avg_b`` yet,
since the run was not a ``--record`` run. Equiv, bench (16 runs including
``stepping_b``), gatesim on both netlists, frozen (no cell added, removed,
resized or moved), DRC, LVS, IR drop and every timing check passed:

=====================  ==========================  ==========================
Figure                 Base (final sign-off)       Stepping B
=====================  ==========================  ==========================
Setup slack, func      +0.5 ps SS                  +0.5 ps SS
Hold slack, func       +20.9 / +13.7 / +3.8 ps     +20.9 / +13.6 / +3.9 ps
                       (SS / TT / FF)              (SS / TT / FF)
Power on the workload  139.8 mW                    139.7 mW
Wire length            390,818 um                  391,280 um
=====================  ==========================  ==========================
