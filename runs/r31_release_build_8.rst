Release build 8: the gap and AXI reset mend, laid out again
===========================================================

Runs "Unit checks, gap mend" (own unit benches in a scratch folder),
"Bench, gap mend" (``signoff run --only lock,design,bench`` on the RTL of
c05477a with the new tests, and on release 1.2's RTL), "Release build 8"
(``make signoff`` in a fresh clone of c05477a with an empty ``build/``,
stopped on purpose when the base's layout was complete, and resumed in a
fresh clone of 471fe3d on the same ``build/``), "Release build 8, base
sign-off" and "Release build 8, stepping B sign-off" (in that make), and
"Formal, gap mend" (``make formal`` and trial variants of the register
window proof in scratch folders).

Two faults
----------

Both were in the RTL of release 1.2's base, so in both revisions and for
``LANES`` 1 and 2.

Gaps inside a burst. The specification (Framing errors) keeps an A-scan
open across a gap and counts the delayed beats on. The previous-A-scan
reader and the floor stream tracked the burst with ``active <=
streaming`` and ``streaming = beat_valid && (beat_first || active)``, so
the first idle cycle of a gap ended the burst for both: the correlation
stream then read word 0 of the set that the first beat had already moved
to the arriving A-scan, and the floor stream read floor word 0. Every bin
after a gap of 2 to 30 cycles was multiplied by the arriving A-scan's own
data and compared with another bin's floor; the data written for the
replay and for the next A-scan was right. Keeping ``active`` high across a
gap alone breaks the first beats of an A-scan that follows one cut short,
since after an idle cycle the next beat may continue the open A-scan or be
a new first beat without warning.

AXI reset. ``reset_control`` passed ``s_axi_aresetn`` through
``reset_sync`` only, and ``axi_lite_slave`` clears its valid and ready
registers synchronously on the synchronized reset, two edges late. In
between an acknowledge from the core set BVALID or RVALID during the
reset, against the AMBA AXI protocol specification (Reset).

The mend (c05477a)
------------------

- ``replay_previous_reader``: each macro fetches, with a tag, the word of
  its next beat after the one in the input register (or after the last
  beat in a gap) when that word differs from the one already fetched, in
  slots 1 and 3 of the wheel; macro 0 targets word ``(b + 3) >> 2`` (never
  word 0, which becomes 1), macro 1 word ``(b + 1) >> 2``. Word 0 of macro
  0 of the newest A-scan is held as a start word, read again once the
  write stream has written it, so that a first beat finds beats 0 and 1;
  beats 2 and 3 are fetched at the start. Each macro has its own entry
  register and clock gate, and the start word its own gate.
- ``replay_buffer``: the second correlation slot (3), the start-written
  flag, and the previous set as the default read address.
- ``noise_mask``: the A-scan stays open across gaps, so the stream reads
  the word after that of the held beat index; ``start_next`` from the
  input stage makes a first beat that starts an A-scan take the next floor
  access whatever its slot, to read word 0 (a merged first beat does not).
- ``avg_input``: the output ``start_next``.
- ``reset_control``: the slave's reset is the synchronized reset or the
  raw ``s_axi_aresetn``, so BVALID, RVALID and the readys fall on the
  first edge that samples the reset and no response rises during it.

The raw reset into the slave's registers is listed in the crossing
configuration as scheme "other", with its reason, ahead of the
synchronizer entry (dc329e7). On the placed database of the new RTL
``crossings`` passed with it (8 crossings) and failed without it. Sign-off
takes the listed scheme as stated; the Interface asks that the reset be
asserted with the AXI input timing, and the specification (Clocks and
resets) states what happens otherwise.

Tests
-----

Run "Unit checks, gap mend": two own unit benches in a scratch folder,
not committed, drove the reader (200 seeds) and the mask (80 seeds) with
random gaps, cut-short A-scans and first beats at every wheel phase and
compared each fetched word with a reference; all seeds passed on the
mended RTL, and the released RTL failed them. They found one case that
the mend does not change: a burst cut short right after an upper beat,
with a first beat 0 to 2 cycles later, loses that word in the write
stream's one-word buffer. That is a framing error; the specification's
rule for beats ``2v`` and ``2v + 1`` (Framing errors) covers it, and the
design review lists it (M1).

The bench's new run ``test=gaps_resets`` (54a3e90) sends the gap case of
the fault report in both forms (every floor 0; every floor 0xFFFF at floor
shift 15 but those of the bins under test), with gaps of 1 to 30 cycles
after beats across the A-scan and bursts cut short, and then asserts an
AXI reset in each cycle of a write and of a read, with a response
presented and held among them, checking BVALID and RVALID low at every
sample. Run "Bench, gap mend":

- on c05477a with the new bench: 16 of 16 items passed; the run printed
  ``123 log entries of A-scans with or after gaps checked, 0 wrong`` and
  ``1156 AXI resets: BVALID high after edge 1 in 0, RVALID in 0``;
- on release 1.2's RTL: the gap part failed with 194 errors and the reset
  part with 452 (for example ``BVALID is 1 after s_axi_aclk edge 1``).

Every earlier run is unchanged. ``make function`` at 471fe3d (lock,
design, bench, coverage, mutants) passed; mutants took 1,399 s on 6 jobs.

Stepping B's patches no longer applied to the new bench (``patch
--fuzz=0``). Their RTL hunks are unchanged; their bench hunks now add the
run ``gaps_resets_stepping_b``, which runs ``gaps_resets`` and then
``stepping_b`` in one simulation, since the bench has at most twelve runs
(1bab2b3). On the first change's copy that run printed ``123 log entries
... 0 wrong``, ``1156 AXI resets: BVALID high after edge 1 in 0`` and
``BENCH PASS``.

Design review
-------------

The review of the mend gave rows M1 to M6 of the design review: the
framing case above (M1), three places where the plan's wording did not
match the design (M2 to M4: the straight path of an even beat, which first
beats force the floor read and the longest register wait of 5 cycles, the
cycle of the forced read), the timing of the AXI reset's first-edge clear
(M5) and the reason for its minimum length (M6). The documents state each
(2a6c043).

Build
-----

Run "Release build 8" started ``make signoff`` at 07:50:57 in a fresh
clone of c05477a with an empty ``build/``, on a machine of this kind
(15 cores, 48 GB) with nothing else running. Stage times from the flow's
logs:

=============================================  ===============
Stage                                          Time
=============================================  ===============
Synthesis                                      2 min 51 s
Floorplan, macros, taps, supply grid           56 s
Placement                                      8 min 11 s
Clock tree and its repair                      5 min 36 s
Global route with repair                       14 min 49 s
Detailed route (14 threads)                    28 min 59 s
Fill, report, GDS                              about 5 min
First ECO pass: repair, route, report          about 35 min
Second ECO pass: repair, route, report         about 40 min
Third ECO pass: repair, route, report          about 37 min
Trim, report, GDS                              about 7 min
=============================================  ===============

Synthesis gave 69,701 cells (27,642 um2 with the macros); placement
reached 53.05% utilization with 2.59% spares and 8,627 scan flops on 10
chains of 862 and 863; global route ended with 0 overflow and detailed
route with 0 violations at a peak of 36.7 GB. The first pass read setup
+19.6 ps and hold -23.5 ps on the routed base, swapped 11 cells to SLVT,
split seven register leaf nets and two upper nets over 55 ps at SS and
added 1,100 cells; the second removed 131 hold buffers, added 235, split
one leaf net by cluster and moved 3 clock buffers onto the channels'
straps; the third read setup +7.96 ps and hold -12.40 ps on the second
pass's routed parasitics, added 164 hold buffers and moved no cell. The
trim then read setup +0.82 ps and hold +6.81 ps and swapped 94 cells for
hold. The make was stopped on purpose at 10:56:14, when the base's
sign-off began, so that the tests and proofs of the mend could land
first.

Resumed at 471fe3d: clock-pin slew on one spare flop
----------------------------------------------------

The build was resumed in a fresh clone of 471fe3d (bench, patches,
documents and proofs changed since c05477a) on the same ``build/`` at
15:03:39. The layout stages, the three ECO passes and the trim were not
run again;
the base's sign-off, the own checks and change 1's logic checks ran side
by side. Run "Release build 8, first base sign-off"::

    FAIL  clocks       14 of 16 items passed, 1780 s
            fail slew/func/TT: 96.797 ps (at most 60), spare_g025_flop_1/CLK; 1 of 8632 pins over
            fail slew/shift/TT: 96.797 ps (at most 60), spare_g025_flop_1/CLK; 1 of 8632 pins over
    figures: ... power_mw=118.69 period_ns=1 setup_slack_ns=0.000815 hold_slack_ns=0.010659 ...
    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed; setup was +0.8 ps, under the review's aim of
+10 ps. Change 1 of stepping B passed its logic checks (6 of 6), and the
own checks that had run passed (floorplan and scan 18 of 18 with
utilization 54.75%, spares 2.37%, SLVT 13.0%; scan shift of 10 chains
over 1,063 cycles; four-state). The make was stopped at 16:02, in the
proofs, before stepping B.

Own probe on that layout with sign-off's SS and FF parasitics: the flop
hangs on ``clknet_3_5_0_clk_regs``, an upper net of the register tree,
as CTS left it, at (331.56, 94.23) um, about 100 um from the net's
driver at (239.27, 138.78). The first pass put the copies
``clock_split_2``, ``_3`` and ``_5`` and the second pass
``clock_leaf_split_0`` onto the same net, since each copy is fed from
its original's input; the net's buffer inputs then read 77 to 122 ps at
SS and the flop's clock pin 101.6 ps. No pass looks at such a net again
after its copies are added. The flop's scan input had +49.0 ps of hold
at FF, room for a buffer's delay in its clock. The only setup path under
+21 ps was ``u_averager.pong_we`` to ``u_averager.previous_word[13]``
(+0.82 ps), through nine cells (four LVT, five RVT) between two LVT
flops.

fcbe97e adds a fourth ECO pass (``flow/scripts/eco_clock_pins.tcl``): each
clock pin of a standard-cell register over 55 ps at SS on the third
pass's routed parasitics gets a BUFx4 SLVT leaf of its own, placed beside
the register and fed from the pin's net; hold is repaired as in the third
pass, the new cells are legalized with every other cell locked, and the
layout is routed again. SRAM clock pins are left out: they read 55.1 to
57.0 ps at SS there, and a first trial that buffered them too moved the
macros' clocks and needed 366 hold buffers. The trim now first gives the
data cells of every path under +15 ps at SS the SLVT master of the same
size (one round, paths read once).

Resumed at fcbe97e: the fourth pass and the base's sign-off
-----------------------------------------------------------

The build was resumed in a fresh clone of fcbe97e on the same ``build/``
at 16:08:13. ``Nothing to be done`` up to the third pass, which did not
run again. The fourth pass read setup +0.82 ps and hold +8.58 ps (the
SPEF read once), found one clock pin over 55 ps at SS
(``spare_g025_flop_1/CLK``, 101.6 ps) and gave it the leaf
``clock_pin_leaf_0``, after which the pin read 14.1 ps; hold then read
-2.01 ps at ``spare_g025_flop_0/SI`` with 49 endpoints under the 12 ps
margin, and the repair added 47 hold buffers (setup +0.82, hold +12.00
ps in its view). No cell of the routed layout moved. Its route took
32 min 19 s on 14 threads (0 violations, peak 36.8 GB). The trim read
setup +11.53 ps and hold +5.51 ps, gave the eleven LVT and RVT cells of
the one path under +15 ps (``u_averager.pong_we`` to
``u_averager.previous_word[13]``, the two flops among them) their SLVT
masters, swapped 89 cells for hold and none for slew, and read the worst
setup path at +21.1 ps and hold at +12.0 ps. Its ``FLW-0997`` lines
print each slack as 0.0 ps: the message takes the path end's slack,
which is in seconds, as ps; the swaps themselves were those of the paths
under +15 ps.

Run "Release build 8, base sign-off" (``signoff run --record`` in
``make signoff``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 2632 s
    PASS  mutants      2 of 2 items passed, 2969 s
    figures: ... synth_cells=69687 ... cell_area_um2=10930 wire_length_um=3.8984e+05 power_mw=118.69 period_ns=1 setup_slack_ns=0.021149 hold_slack_ns=0.010591 timed_endpoints=38294 ...
    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack in ps (register paths, sign-off's items):

=====  ======  =========  =====
Mode   Corner  Setup      Hold
=====  ======  =========  =====
func   SS      +21.1      +28.8
func   TT      +243.4     +18.5
func   FF      +325.1     +10.6
shift  SS      +4,830.1   +28.8
shift  TT      +4,859.4   +18.5
shift  FF      +4,869.6   +10.6
=====  ======  =========  =====

The worst clock pin at TT reads 43.9 ps (``spare_g086_flop_1/CLK``), the
port registers stand within 32.7 ps of the mean at SS. Mutants: 28 of 30
caught, control 18 of 20; the new survivor 4 (``tag_valid`` reset to 1 in
``replay_previous_reader``) is proved unseen at the ports at cac36f1
(``register_gate.sby``, task ``previous``; planted fault
``tag_unclosed`` fails at step 3). Power over the window 118.69 mW; by
unit (``make power-breakdown``): clock tree 5.53, averager 10.00, replay
buffer 6.42, rotator 4.50, top level 3.50, estimator 2.64, noise mask
2.48, hold buffers 1.05, turnaround 0.71 mW.

Own checks in the same make: floorplan and scan 18 of 18 (utilization
54.76%, spares 2.37%, SLVT 13.0% of 81,042 cells, 10 chains of 862 and
863), scan shift of 10 chains over 1,063 cycles, four-state, IR shares
(VDD total 6.05 mV, VSS 7.51 mV of 14.0; VSS via stacks 2.04 of 2.1),
spare map (2,450 cells in 98 groups) and the turnaround (48 cycles in
every A-scan of every run, ``gaps_resets`` among them) passed. ``make
formal`` failed on one task: ``turnaround.sby``'s ``gate20``, an
expected failure, reached its 20-minute time-out after 5 s of process
time, waiting for a job slot from make's jobserver; the same happened in
a CI run at fcbe97e. 2d17981 runs sby outside make's jobserver; at
2d17981 ``make ci`` passed in a fresh clone with an empty HOME in 30 min
18 s, at low priority beside this build (``ci: 7 passed, 0 failed``),
and ``make formal`` at cac36f1 passed in a fresh clone in 13 min 28 s on 3 jobs (16 proofs pass and 21
planted faults fail, as each must).

Stepping B
----------

Change 1 alone (``stepb1``) passed its logic checks beside the base's
sign-off (size, structure, crossings, equiv, frozen, rtl: 6 passed).
Stepping B's metal-only changes on the new base took spare gates as in
release 1.2: change 1 one gate (``spare_g004_nor2_0``), change 2 twelve
(``g018``, ``g015``, ``g011``, ``g000`` and ``g001``), and the stepping
tie-low kept its load at ``spare_g007_buf_1/A``; 37 nets were touched.
The whole layout was routed again on 12 threads in 36 min 36 s (peak
38.0 GB), and report and GDS followed at 18:32:58. Run "Release build 8,
stepping B sign-off" (``signoff run --record`` in ``make signoff``)::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 1706 s
    PASS  clocks       16 of 16 items passed, 1726 s
    PASS  bench        16 of 16 items passed, 3237 s
    PASS  rtl          6 of 6 items passed, 3470 s

    figures: ... power_mw=118.49 period_ns=1 setup_slack_ns=0.02112 hold_slack_ns=0.010411 ...
    SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    xor: PASS, 17 base layers and 19620226 shapes equal

The spare count passed (1 and 12 gates, at most 30). The make exited 1
only for the own formal check's jobserver time-out at fcbe97e.
