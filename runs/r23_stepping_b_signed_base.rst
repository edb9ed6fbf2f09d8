Stepping B on the signed-off base
=================================

Stepping B built on the base that sign-off passed (run "Closure sign-off,
third pass", 50f108d) with ``make stepb`` and judged with
``signoff run signoff/stockerau_avg_b.toml``.

Routing
-------

Routing only the touched nets, with every other net held as special wires
and obstructions, was tried first for change 1: the router reached 37 GB at
40% of its first iteration and was stopped (a full route takes 35 GB); an
earlier try of the same mode, with the held wires lengthened by their
layers' corner spacing, was killed by the kernel at 30 GB beside a
sign-off run. Both
stepping-B layouts are therefore routed in full (``STEPB_ROUTE=all``), as
the base's ECO passes are: every signal and clock wire is removed and the
layout is routed again, with cells, taps, fillers and tie cells where they
were. Change 1: 41 min, 0 violations, 386,102 um.

Change 1 alone
--------------

``signoff run signoff/stockerau_avg_b.toml -D variant=stepb1 -D
step=phase_clear --only logic``: size, structure, crossings, frozen (7 of
7), equiv and rtl pass. The base-layer XOR (``scripts/xor_base_layers.py``)
of its GDS against the base's: 17 layers, 19,670,418 shapes equal. One
spare gate (``spare_g004_nor2_0``).

Stepping B, first full route (run "Stepping B, first full route")
----------------------------------------------------------------

Change 2 on top of change 1: the first attempt stopped in the router with
``[ERROR DRT-0222] Pin u_regs.u_file.u_stepping.u_tie_0/L is not visited
by any guide``: once the ID bit's loads move to the tie-high cell, the
tie-low cell's net has a driver alone, which gets no guide. The output was
then left open, and the layout routed clean (41 min, 36.8 GB peak,
386,474 um). Sign-off::

    SIGNOFF FAIL stockerau_avg_b (not signed off): 27 passed; failed: electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

- ``electrical``: ``spare_g000_aoi22_0/A1`` at 416.1 ps and
  ``spare_g018_mux2_0/Y`` at 369.9 ps of slew at SS, against 320 ps. The
  set term is an AO22x1 spare at the averager (group g018, x = 211.7 um)
  that drove about 190 um of wire to the flag's gate in group g000
  (x = 37.0 um) alone.
- ``goals``: ``cells_removed`` 1: with its output open, the tie-low cell
  left the netlist that sign-off compares.
- Everything else passed: frozen 7 of 7 (base layers, placement, ports,
  pins, pin order, outline, clock tree), XOR 17 layers equal, equiv, rtl
  against the patched RTL, bench (16 runs), coverage, mutants, gatesim,
  DRC (0 in judged rules; 114,872 stock-block markers, not judged), LVS,
  IR 6.29 mV, power 140.6 mW. Slack: setup +13.1 ps (func SS), +247.8
  (TT), +324.1 (FF); hold +13.9 (SS), +8.4 (TT), +5.6 ps (FF), the same in
  shift; port skew 36.4 ps at SS.

Fixes
-----

- The set term is repeated by two spare buffers on the row between
  (``spare_g015_buf_0`` at x = 162.5 um and ``spare_g011_buf_0`` at
  x = 95.7 um), so that no stage drives more than about 70 um. Change 2
  then uses 9 spare gates.
- The tie-low cell keeps a load: the nearest input of a free spare gate on
  a tie-low net with another load (``spare_g001_buf_1/A``, 9.9 um away)
  moves onto it. That input stays at 0 and the spare stays free.

Stepping B, signed off (run "Stepping B sign-off")
--------------------------------------------------

The layout with both fixes routed clean (45 min, 37.3 GB peak, 0
violations, 386,439 um). ``signoff run signoff/stockerau_avg_b.toml
--record``::

    SIGNOFF PASS stockerau_avg_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +14.7       +246.4      +325.6
hold, func                 +15.1       +9.2        +3.1
setup, shift               +4,878      +4,884      +4,879
hold, shift                +15.1       +9.2        +3.1
=========================  ==========  ==========  ==========

Goals: cells added, removed, resized and moved 0; frozen 7 of 7; worst
signal slew 305.7 ps at SS (limit 320); port skew 35.8 ps; clock-pin slew
53.4 ps; IR 6.29 mV (0.90%); power 140.6 mW; DRC 0 in judged rules
(113,276 stock-block markers, not judged); LVS, routing, equiv and rtl
against the patched RTL, bench, coverage, mutants and gatesim pass. The
base-layer XOR against the base's GDS: 17 layers, 19,670,418 shapes equal.
Spare gates (``make stepb-spares``): change 1 one (g004), change 2 nine
(g018, g015, g011, g000).

Routing the whole layout again took hold at FF from the base's +8.2 ps to
+3.1 ps, with no cell changed; the +5 ps that the review asked of the base
was the allowance for this.
