Stepping B on the closure base
==============================

Stepping B was built again on the final database of the new base (RTL
without merged registers, new bump pattern, designed clock tree and new
placement), with the scripts of the first stepping B (record "Stepping B")
and the changes described below. Change 1 (``stepb1``) was routed, streamed
and judged. Change 2 (``stepb``) did not finish, so stepping B as a whole
has no layout and no sign-off from this run.

===============  ======  ==========================================  ============  ==========
Change           Gates   Spare cells                                 Nets routed   New wire
===============  ======  ==========================================  ============  ==========
Phase clear      1       ``spare_g004_nor2_0``                       7             115 um
Saturation flag  7       ``spare_g018_mux2_0``; ``spare_g000_flop_0``,  28          not routed
                         ``mux2_0``, ``mux2_1``, ``aoi22_0``,
                         ``nand2_0``, ``nor2_0``
===============  ======  ==========================================  ============  ==========

The gates of change 2 are those that its script takes, and the edits ran
to completion on the new base. Both changes stay far below their 30 gates.
The logic is that of the first
stepping B. The phase clear takes 17 pins (16 running-phase bits and the
log stage's clock gate) onto the NOR2. The flag sits in a spare scan flop
of group g000 beside the STATUS register, and ID bit 8 moves to the
tie-high cell of that group.

Spare groups
------------

``make spare-map`` wrote ``runs/spare_cells.csv`` from the new base's ECO
layout: 2,450 spare cells. Groups g000 to g005 are still at the running
phase and the STATUS register. The distances below are from a group's
centre to each cell's centre, along x plus along y.

===========================================  =========  ======  ======  ======
Cell                                         Group      g000    g004    g038
===========================================  =========  ======  ======  ======
``u_turnaround.running_phase[0]``            g004       33.8    5.3     210.2
``u_turnaround.g_gate[21].u_gate.u_icg``     g004       21.6    6.9     198.0
``u_regs.u_file.framing``                    g000       9.4     24.3    180.6
``u_regs.u_file.acknowledge_rdata[2]``       g000       12.6    35.9    181.4
``u_averager.acc_write_valid``               g018       188.4   185.5   19.6
``u_averager.incoh_saturated[1]``            g018       180.7   197.2   11.9
===========================================  =========  ======  ======  ======

Group g018 is 3.4 um from the write valid and 8.5 um from the second
saturation flag, so the averager's AO22 was taken from it instead of g038.

Decode terms by structure
-------------------------

The saturation flag reuses the register file's STATUS write decode, its
start and address terms, and the core reset. These nets have no register
of their own, and the script took them by the synthesizer's names
(``_066246_``, ``_059443_``, ``_059408_``, ``_059217_``), which change with
every synthesis. They are now found from registers with RTL names: the
write decode is the AND gate in the fan-in of all three status flags whose
own fan-in holds the write strobe, address bit 2 and ``busy``; start is its
input fed only by ``acknowledge``, ``busy`` and ``request``; the address
term is its input fed exactly by address bits 3 to 13; and the reset is the
inverting gate on ``u_reset.core_delay[4]`` that reaches the status flags.
On the previous base the lookup returned exactly the four old nets, and on
the new base ``_066238_``, ``_059241_``, ``_059206_`` and ``_059171_``.
With the start term disconnected from the decode gate it stopped::

    bad input stopped: eco: 0 candidates for the STATUS write decode

Routing
-------

The two corner spacings of the first stepping B lay between new wires and
held wires, which the router sees only as obstructions and keeps no corner
spacing to. Each held box is now lengthened along its layer's direction by
that layer's corner spacing (0.02 um on M2 and M3, 0.04 um on M4 to M7), so
that no new wire can end diagonally within that distance of a held one.

A second pass was tried first: after routing, the 408 held nets within
0.2 um of the new wires were released as ordinary nets, with guides over
their own wires, and routed again with the changed nets. The router kept
none of their wires and routed none of them, and the script stopped::

    [INFO FLW-0986] 408 near nets rerouted: _000063_ _000064_ ...
    Error: stepb_eco.tcl, 251 eco: the design has unrouted nets

The saturation flag's first run on the new base then crashed in the
router's guide set-up (``GuideProcessor::genGuides``, an access-point
index out of range). The outputs of the six spare gates of g000 and g018
had no access points, because they had no load in the base, and the ECO
keeps the base's access points since the router's own pin access crashes
once nets are held. The script now runs ``pin_access`` on every pin after
the edits and before any net is held (5 min 19 s on 4 threads, 2.3 GB).
The layout of change 1 was built before that step was added, and its
pins all had access points.

===================  =====================  ==========================
Detailed routing     Change 1 (``stepb1``)  Change 2 (``stepb``)
===================  =====================  ==========================
Elapsed, 4 threads   1 min 49 s             stopped at 4 min 48 s
Memory               15.0 GB peak           30.8 GB at 20% of the
                                            first iteration
Markers              79, then 0             0 at 20%
Held nets            82,681                 82,666
===================  =====================  ==========================

The lengthened obstructions cost memory and time: change 1 took 15.0 GB
against 8.6 GB in the first stepping B, and change 2, whose set term runs
about 175 um from the averager to the register file, had reached 30.8 GB
(33 GB resident) at 20% of its first iteration, against 18.4 GB for the
whole route before. It was stopped there, since the machine's other runs
needed the memory. A run of change 2 with plain obstructions was then
queued behind the routing lock, which another run held, and was withdrawn
at the deadline. The lengthening is also not enough for change 1 (see the sign-off below).

Base layers
-----------

The XOR of every layer below M1 between the base's GDS and change 1's
(``scripts/xor_base_layers.py``, as ``make xor`` runs it) passed in 48 s::

    xor: PASS, 17 base layers and 19675706 shapes equal

``make xor`` and ``make stepb-spares`` need change 2's layout and were not
run.

Sign-off
--------

Change 1 alone was judged against its own patched and resynthesized RTL
(``-D variant=stepb1 -D step=phase_clear --only logic``)::

    SIGNOFF PARTIAL stockerau_avg_b (not signed off): 6 passed; not run: lock, design, bench, ...

======================  ======================  ======================
Check                   First stepping B        New base, change 1
======================  ======================  ======================
size, structure         pass                    pass
crossings, frozen       pass                    pass
equiv                   pass                    pass
rtl                     306 of 8,519 registers  pass
                        not proved
======================  ======================  ======================

``rtl`` passes because the new RTL keeps its register names, and its
pending row of stepping B was removed. Sign-off's routing check on change 1 alone
(``--only routing``, output in ``build/signoff/stepb1_routing``) still
finds corner spacings, three on M2 against one on M2 for change 1 before::

    fail rules/Corner_Spacing/M2: 3 in .../violations.txt: _061342_ and eco_phase_clear_n at 28.320 81.135 um,
      eco_phase_clear_n and net16128 at 28.734 76.239 um, spare_g004_low_1 and spare_g004_low_3 at 30.051 86.535 um

Lengthening the held boxes along their layer's direction is therefore not
enough. The markers were not examined further. Two of them lie between the
new wire and held wires, and one between two tie nets of group g004, at
least one of which was routed again. Corners across the layer's direction
(jogs and via pads) are not covered by the lengthening, which is the first
thing to check.

The full sign-off of stepping B (``signoff run signoff/stockerau_avg_b.toml
--record``) was not run, since change 2 has no layout. So there are no
setup and hold figures by mode and corner, no DRC, LVS or IR drop, and no
``stockerau_avg_b`` rows in ``runs/signoff.csv`` from this run.
