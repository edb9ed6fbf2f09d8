Release build 4: the base signed off, two own checks missed
============================================================

Runs "Release build 4" (``make signoff`` from fresh clones of df4b4f0's
sources, resumed a second time in a fresh clone of 0625db1 on the same
``build/`` folder), "Release build 4, whole-run power" (sign-off's power
check alone on the final base, with the whole run as its window) and
"Isolation proof, 1200 s" (``make formal`` in a fresh clone of a05bc9c),
then "Release build 5" (fe6b79e, stopped during global route) and "Ties
what-if, tree stage" on its tree-stage database.

The build machine was replaced after these runs, and the build folder
went with it: the reports and ``runs/signoff.csv`` rows that the build
recorded in its clone are lost, and the figures below are those read off
the runs' output at the time. Release build 6 rebuilds everything from
an empty ``build/``.

Resume
------

The second resume, in a fresh clone of a later commit that changes none
of the flow's inputs, printed ``Nothing to be done`` for ``place``,
``cts`` and ``route``, found both ECO passes, the trim and the final
report up to date, and went straight to the base's sign-off: no finished
stage ran again.

Base sign-off
-------------

::

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's home, and
``record`` has nothing to compare against while it records.

====================================  ==========================================
Figure                                Final base of release build 4
====================================  ==========================================
Power over the window (TT)            118.84 mW
Power over the whole run (TT)         104.33 mW (run "Release build 4,
                                      whole-run power")
Setup, func                           +19.0 ps at SS (``coherent[23]`` to
                                      ``coherent_high[50]``)
Hold, both modes                      +11.8 ps SS, +14.6 ps TT, +5.79 ps FF
                                      (``u_mask`` ``merged[76]`` to
                                      ``merged[79]``, SI pin)
Output hold at FF                     +31.3 ps
Setup, shift                          +4.77 ns at SS
Port skew, func, SS                   core_clk 25.9 ps, axi_clk 2.3 ps
Clock-pin slew at TT                  59.2 ps against 60 (``spare_g072_flop_1``),
                                      0 of 8,540 pins over
Static IR drop (sign-off)             VDD 4.5 mV (0.643%), VSS 5.7 mV (0.814%)
Synthesized cells                     68,906
Cell area                             10,901 um2
Wire                                  384,270 um
Bench, gate-level bench               15 of 15; 22 of 22
Coverage                              lines 99.89%, branches 99.01%
Mutants                               96.7% (29 of 30), control 90%
DRC, LVS, router                      pass
====================================  ==========================================

The final tree of the core clock: 172 BUFx12f in LVT and 12 BUFx24 in
SLVT as leaves, 554 other BUFx24 in SLVT, 6 BUFx24 in SLVT from the first
ECO pass's clock-net splits, 328 BUFx4 in SLVT as padding, 78 ICGx4 in
SLVT as clock gates, and 13 BUFx4 in LVT delaying the ``axi_clk`` tree.

Own checks
----------

The floorplan and scan check passed 18 of 18 (utilization 54.71%, spares
2.35%, SLVT 13.2% of 81,098 cells, 10 chains of 853 or 854 flops, 8,535
scan flops), as did the scan shift simulation, the four-state simulation,
the turnaround measurement and the spare map (2,425 spare cells). Two
failed, so ``make signoff`` would have ended with a non-zero status:

* The averager's isolation proof: its planted fault "context read a cycle
  late" was still undecided when its 300 s ran out, beside the base's
  sign-off, and an undecided proof fails. Every other proof has 1200 s;
  with that (a05bc9c) the proof and its planted faults ran again in
  "Isolation proof, 1200 s": the proof passed in 33 s, the gate held
  closed failed as planted in 127 s and the late context read in 140 s.
* The IR shares, rails and ties: 3.20 mV on VDD at (20.034, 86.670) and
  3.37 mV on VSS at (98.280, 71.280), against 2.9 mV. The other shares
  held: mesh and bumps 4.46 and 6.23 mV (9.0), via stacks 1.29 and
  2.03 mV (2.1), total 6.57 and 8.04 mV (14.0). Release build 3 had read
  2.72 and 2.18 mV.

Both worst points lie on row stubs between the last M5 tie pair and a
macro's halo: the VSS one at the east end of a channel row (x from 92.408
to 99.752 um) under a BUFx6f, hold buffers and flops, the VDD one beside
``u_floor`` under a BUFx24 clock buffer of a gated branch and its load
cell. 14 VDD and 21 VSS pin clusters read over 2.9 mV, all on such stubs.
With ties every 4.066 um (12 steps to a pair of macros) a stub runs up to
2.93 um, and release 1.2's extra hold buffers (design review P2) put more
current on them than release 1.1's layout did.

Clock-pin slew
--------------

The first ECO pass split a leaf net above 58 ps of register-pin slew at SS
and gave its slowest half of the sinks to a copy of the driver. On two
nets (loads from x 19 to 114 um and from 177 to 331 um) that half lay on
both sides of the driver, the copy stood between them, and a spare flop 95
um from its neighbour read 59.2 ps at TT: a pass, 0.8 ps under the limit.
Release 1.1's final base read 50.8 ps.

Stepping B
----------

Change 1 alone passed its logic checks (size, structure, crossings, equiv,
frozen, rtl: ``SIGNOFF PARTIAL`` with 6 passed, 68,543 synthesized
cells). Stepping B's route was in its first optimization iteration when
the machine stopped, so its layout, sign-off and XOR were not reached.

Changes for release builds 5 and 6
----------------------------------

Release build 5 (fe6b79e, a fresh clone with an empty ``build/``) made
the ties 0.12 um wide at 22 steps to a pair of macros (2.218 um) and had
the first ECO pass split a leaf net above 55 ps at SS, giving the copy
the half of the sinks nearest the slowest one. It was stopped during
global route, after its tree stage, because the ties did not do what was
meant: in the 7.34 um channels the outer ties cleared the halos by 4 nm
and pdngen dropped them, so those channels kept one VSS stub of 2.28 um
on the west and one VDD stub of 2.28 um on the east. A clean check that
lets a tie pass at 4 nm is too loose.

Run "Ties what-if, tree stage": the grid ripped up and made again on
release build 5's tree-stage database (clock tree and hold repair
done), then ``make ir-shares`` on it, at each setting. Shares in mV,
VDD / VSS, with the pins of cells whose rails and ties share is over
2.9 mV:

=====================  ===========  ===========  ===========  ==========
Ties                   Rails and    Pins over    Via stacks   Total
                       ties         2.9 mV
=====================  ===========  ===========  ===========  ==========
0.216 um, 12 steps     5.40 / 4.72  37 / 84      1.28 / 2.03  6.99 / 9.44
0.12 um, 22 steps      2.91 / 4.24  2 / 11       1.51 / 2.01  7.81 / 8.66
0.12 um, 24 steps      1.36 / 1.65  0 / 0        1.31 / 2.01  5.90 / 7.16
0.12 um, 26 steps      1.59 / 1.31  0 / 0        1.27 / 2.01  5.96 / 7.16
=====================  ===========  ===========  ===========  ==========

The mesh and bumps read 4.29 to 4.45 mV on VDD and 6.17 to 6.23 mV on
VSS at every setting. The tree stage has not had the second ECO pass's
moves of channel clock buffers, so the old grid reads higher here than on
a final layout. The via stacks' worst point on VSS (78.448, 54.915), 2.01
to 2.03 mV of 2.1, is a stack of the macro grid, which the ties do not
change.

Release build 6 (70175c9) takes, from adcaf29, the fewest steps, from
2.3 um down, whose ties clear every halo by 0.1 um and leave no channel
row more than 1.25 um from a tie of each supply: 24 steps (2.033 um,
stubs of at most 1.2 um, 11.8% of M5 in the band). The second ECO pass
moved channel clock buffers only where a channel had a single strap pair,
and with three pairs to a channel it would have moved none; it now moves
a clock buffer on a stub, outside the channel's pairs, to the nearest
pair (16 buffers, each under 0.6 um, when tried on the tree-stage
database with the 24-step grid). Detailed route and both ECO passes run
on 14 threads, since nothing runs beside them.
