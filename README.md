# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/layout_routed.png)

## Revisions

Release build 7 is in progress (record "Release build 7: both
revisions from one clean build, with a third ECO pass"): `make signoff`
from a clean build of 2bf36f5, resumed at a6722e3, 4559036 and 5381bea
on the same `build/`. At 5381bea the base gave SIGNOFF PASS with setup
+17.0 ps at SS, hold +9.0 ps at FF and 119.06 mW over the window (run
"Release build 7, base sign-off"); stepping B's route and sign-off at
5381bea were running when this was written (at 4559036 stepping B had
failed on one hold path of its second change, -15.2 ps at FF). The text
below still describes the state before release build 7.

Release 1.2, which brings power over the workload's sustained window under
the limit, is not released yet. Its RTL is that of commit df4b4f0. Its
clean build of df4b4f0, run "Release build 4", signed the base off
(SIGNOFF PASS, 118.84 mW over the window, 104.33 mW over the whole run)
but missed two own checks, and its stepping B was not finished (record
"Release build 4: the base signed off, two own checks missed"). Commits
fe6b79e to 7d22822 change the supply ties, the ECO passes' clock-net
splits and their parasitics for those findings and for what release build
6 found (7d22822 has not run in the flow yet). Run "Release build 6", the clean build of these (started at
70175c9 and resumed at 6fe7893, bd7cd71, 130218a and 0bedf0d on the same
`build/`), failed its first base sign-off on clock-pin slew (9 register
clock pins up to 77.0 ps against 60 at TT) with power at 118.88 mW over
the window; at 0bedf0d the slew is mended but hold at FF is short at
seven spare flops' scan inputs (see Status).

Release 1.1 is commit 3aaee4a: the sources of bbef8e9 with the sign-off
records of their clean build and the power breakdown script. One `make
signoff` from a fresh clone of bbef8e9 with an empty `build/` (run
"Release build 3", 4 h 40 min 4 s) built both revisions to GDS with their
ECOs and signed both off. `signoff run --release` then passed on each
revision on that build (runs "Release 1.1, base", at 5a95a72, and "Release
1.1, stepping B", at 3aaee4a; the two commits differ in stepping B's rows
of `runs/signoff.csv`, which the base's `record` check does not read).
Release 1.1 adds a clock gate to every SRAM, which takes the power on the
workload from 141.24 to 107.27 mW, and changes nothing that the ports
show.

Release 1.0 is commit 6c7b77d (no tag is kept; `git tag v1.0 6c7b77d`
makes one). It still builds from that commit: clone the repository, `git
checkout 6c7b77d`, link or create an empty `build/`, and run `make
signoff`. Its sources, rebuilt from b01c3bc in run "Release 1.0 rebuild",
gave the same tree as in "Release build 2" and 141.14 mW on the routed base
before the ECO passes. Judged against today's limits it misses the power
goal of 120 mW that was added after it, and its `lock` check fails in the
project's home, because the lock now also holds the testbench and that
goal.

| Release | Revision | Verdict | Worst setup, hold (ps) | Power over the window (mW) | Power over the whole run (mW) | Spare gates used | Base-layer XOR | Run, commit |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1.2, not released | Base (stepping A) | SIGNOFF FAIL (26 passed, `clocks` failed: 9 register clock pins up to 77.0 ps against 60 at TT); own checks passed on that layout | +22.0 (func SS), +6.3 (FF) | 118.88 | not measured | none | reference | release build 6, first base sign-off; 6fe7893 (flow), resumed at bd7cd71 |
| 1.2, not released | Base (stepping A) | SIGNOFF PASS (27 passed in the build); two own checks failed: IR shares (rails and ties 3.20 / 3.37 mV against 2.9) and the isolation proof's 300 s time-out (passed with 1200 s in run "Isolation proof, 1200 s") | +19.0 (func SS), +5.79 (FF) | 118.84 | 104.33 (run "Release build 4, whole-run power") | none | reference | release build 4, base; df4b4f0 |
| 1.2, not released | Stepping B | not reached: change 1's logic checks passed, the route was cut off when the machine stopped | - | - | - | - | - | release build 4; df4b4f0 |
| 1.1 | Base (stepping A) | SIGNOFF PASS (27 passed in the build; 29 passed with `--release`) against the limits of its time; against today's limits it misses `power_mw` over the window | +17.8 (func SS), +9.1 (FF) | 122.14 (run "Release 1.1, window power"), over the limit | 107.27 | none | reference | release build 3, base; bbef8e9 (release 1.1: 3aaee4a) |
| 1.1 | Stepping B | SIGNOFF PASS (28 passed in the build; 30 passed with `--release`) against the limits of its time, no cell added, removed, resized or moved; misses `power_mw` over the window | +17.2 (func SS), +8.7 (FF) | 121.93 (run "Release 1.1, window power"), over the limit | 107.19 | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,584,508 shapes equal | release build 3, stepping B; bbef8e9 (release 1.1: 3aaee4a) |
| 1.0 | Base (stepping A) | SIGNOFF PASS (27 passed in the build; 29 passed with `--release`) against the limits of its time | +20.9 (func SS), +7.6 (FF) | 152.56 on the routed base before its ECO passes (run "Release 1.0 rebuild"), over the limit | 141.24 | none | reference | release build 2, base; c651911 (release 1.0: 6c7b77d) |
| 1.0 | Stepping B | SIGNOFF PASS (28 passed in the build; 30 passed with `--release`) against the limits of its time, no cell added, removed, resized or moved | +21.0 (func SS), +8.3 (FF) | not measured | 141.17 | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,660,699 shapes equal | release build 2, stepping B; c651911 (release 1.0: 6c7b77d) |

## Power

Sign-off's power over the testbench's window of sustained input in the
workload run (`test=workload`, 16,525 to 27,999 ns of its 28,417 ns) at
the typical corner, in mW. The specification's SRAM allowance (81.0 mW) is
counted with the macros. SRAM figures rest on the typical-only fakeram
views and are estimates. Releases 1.0 and 1.1 were signed off over the
whole run, which begins with about 16.5 us of idle reset and configuration;
their whole-run figures are in the revision table.

| Group | Release 1.1, base (run "Release 1.1, window power") | Release 1.1, stepping B (same) | Release 1.2, base before its ECO passes (release build 4) | Release 1.2, base before its ECO passes, 24-step ties (run "Release build 6, routed base power") | Release 1.2, final base of release build 6 at bd7cd71, failed `clocks` (run "Release build 6, first base sign-off") |
| --- | --- | --- | --- | --- | --- |
| Clock tree and clock gates | 7.35 | 7.35 | 5.68 | 5.60 | 5.79 |
| Registers | 8.71 | 8.68 | 7.85 | 7.85 | 7.84 |
| Other standard cells | 14.83 | 14.66 | 13.88 | 13.93 | 14.01 |
| SRAM macros, Liberty | 10.24 | 10.24 | 10.24 | 10.24 | 10.24 |
| SRAM allowance | 81.00 | 81.00 | 81.00 | 81.00 | 81.00 |
| Total | 122.14 | 121.93 | 118.64 | 118.62 | 118.88 |

By unit (`make power-breakdown` on the same reports, mW over the window):

| Unit | Release 1.1, base | Release 1.1, stepping B | Release 1.2, base before its ECO passes (release build 4) | Same, release build 6 | Same, final base at bd7cd71 |
| --- | --- | --- | --- | --- | --- |
| Clock tree | 7.14 | 7.14 | 5.54 | 5.46 | 5.66 |
| Averager (`u_averager`) | 11.10 | 11.09 | 9.80 | 9.77 | 9.76 |
| Replay buffer (`u_replay`) | 7.07 | 7.05 | 6.49 | 6.56 | 6.56 |
| Rotator (`u_rotator`) | 4.87 | 4.84 | 4.85 | 4.93 | 4.93 |
| Top level (buffers between units) | 3.00 | 2.87 | 3.17 | 3.19 | 3.24 |
| Noise mask (`u_mask`) | 2.97 | 2.97 | 2.56 | 2.61 | 2.53 |
| Phase estimator (`u_estimator`) | 2.65 | 2.65 | 2.65 | 2.57 | 2.57 |
| Turnaround (`u_turnaround`) | 1.05 | 1.04 | 0.92 | 0.73 | 0.74 |
| Hold buffers | 0.48 | 0.48 | 0.88 | 1.00 | 1.08 |
| Input, registers, reset, spares | 0.81 | 0.81 | 0.79 | 0.81 | 0.81 |
| All, without the allowance | 41.14 | 40.93 | 37.64 | 37.62 | 37.88 |

Release 1.2's figures for a signed-off base and for stepping B are not
measured yet (see Status). The last column is the final base of release
build 6 at bd7cd71, whose sign-off failed on clock-pin slew alone; the
second ECO pass's later copies add four BUFx24 clock buffers to it.
Release build 4's final base read 118.84 mW
over the window and 104.33 mW over the whole run, by the total only (its
per-unit report went with the machine). The record "Power over the sustained window"
in `runs/` gives each change with the line of release 1.1's report that
it answers.

## Targets and results
Figures are from the runs named (records in `runs/`), on the RTL and flow of
the commit given. They are release 1.1's except for power; release 1.2's
layout figures follow when its build has been signed off. SRAM figures rest on the typical-only fakeram views and
are estimates. "Release build 3" is `make signoff` in a fresh clone of
bbef8e9 with an empty `build/`: synthesis to GDS, two ECO passes (SLVT
swaps, hold repair and clock-net splits; hold repair, hold-buffer removal
and clock buffers onto the SRAM channels' straps) and a threshold-voltage
trim, then `signoff run` in full with `--record` and the own checks
(record "SRAM clock gating"). The figures are the base's (stepping A);
stepping B's are in the revision table above.

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 (the review's aim: +10 ps) | +17.8 ps (func SS); TT +206.1 ps, FF +252.7 ps; shift +4.83 ns at every corner | release build 3, bbef8e9 |
| Hold at SS, TT and FF, both modes | >= 0 (the review's aim: +5 ps at FF) | +13.2 ps SS, +12.4 ps TT, +9.1 ps FF in both modes | release build 3, bbef8e9 |
| Clocks at port registers | 5% of the period (50 ps) in func | port skew 24.5 ps at SS in func (25.6 ps in shift, against 500 ps); core clock mean arrival 428 ps at SS, register-leaf spread 46.7 ps (review's aims: 400 ps, 60 ps) | release build 3, bbef8e9 |
| Clock-pin slew at TT (sign-off's ASAP7 limit) | 60 ps | 50.8 ps, 0 of 8,414 pins over | release build 3, bbef8e9 |
| Input slew | 320 ps (cell limit) | worst signal pin 313.5 ps at FF, 300.7 ps at SS | release build 3, bbef8e9 |
| Power over the workload's sustained window (sign-off, TT) | <= 120 mW | release 1.1: 122.14 mW, over the limit (107.27 mW over the whole run, as it was signed off); release 1.2: 118.64 mW on the routed base before its ECO passes | release 1.1: run "Release 1.1, window power" on the layout of release build 3, bbef8e9; release 1.2: release build 4, df4b4f0 |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | release build 3 (bench), bbef8e9 |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | release build 3 (bench), bbef8e9 |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), release build 3, bbef8e9 |
| Outline | 2:1, long side west to east, die area 56,800 to 57,320 um2 | die 338.58 x 169.29 um (57,318 um2), core 334.26 x 164.97 um | release build 3, bbef8e9 |
| Utilization incl. spares and macros | 54% (own check: at most 55%) | 54.47% (cells 11,078 um2 with taps, macros 18,960 um2, core 55,143 um2) | own floorplan check, release build 3, bbef8e9 |
| Spare cells | 2 to 3% of cell area | 98 groups, 2.40% of the final cell area (258.6 um2) | own floorplan check, release build 3, bbef8e9 |
| Scan | 10 balanced chains | 10 chains of 840 or 841 flops, 8,409 scan flops; shift simulation of every chain passes (1,041 cycles) | own checks, release build 3, bbef8e9 |
| Standard cells | about 50,000 | 79,596 placed, taps included (planned size corrected in the specification); 70,266 synthesized | release build 3, bbef8e9 |
| SLVT share | <= 32% of cells | 13.9% of 79,596 cells, taps and fill aside | own floorplan check, release build 3, bbef8e9 |
| Static IR drop | <= 2% per rail | VDD 3.90 mV (0.56%), VSS 5.02 mV (0.72%) (sign-off, bump feed points, workload power 107.27 mW); own share analysis at 0.5 toggles a cycle, every share within its budget: mesh and bumps 4.47 / 6.21 mV (9.0), via stacks 1.28 / 1.99 mV (2.1), rails and ties 2.72 / 2.18 mV (2.9), total 6.17 / 6.62 mV (14.0) on VDD / VSS | release build 3 and own IR shares, bbef8e9 |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (382,080 um), supply mesh on M8 and M9 | release build 3, bbef8e9 |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the windows that the deck ran on (115,380 in the rules that stock blocks also break, not judged); LVS passes; router violations 0 | release build 3, bbef8e9 |
| RTL against the final netlist | every register proved | 8,428 registers' next states, 8,223 clocks and resets, 1,882 macro inputs proved | release build 3, bbef8e9 |
| Bench, coverage, mutants, gate-level bench | pass | pass; lines 99.9%, branches 99.1%, mutants 96.7% (control 85.0%), 4 survivors, all covered by own proofs (`make formal`); bench passes on the synthesized and final netlists | release build 3, bbef8e9 |

## Status

Release 1.2 is not signed off yet. Against today's limits, which judge
power over the workload's sustained window, release 1.1 misses `power_mw`
(122.14 mW on its base, 121.93 mW on stepping B).

Run "Release build 4" (`make signoff` in fresh clones of df4b4f0's
sources with one `build/` folder, stopped on purpose twice and resumed)
built the base to its final GDS and signed it off:

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with 118.84 mW over the window (104.33 mW over the whole run), setup
+19.0 ps at SS and hold +5.79 ps at FF. Two of its own checks failed on
that layout: the IR shares, whose rails and ties read 3.20 mV on VDD and
3.37 mV on VSS against 2.9 mV, and the averager's isolation proof, whose
planted late context read was undecided when its 300 s ran out (with
1200 s, a05bc9c, it fails as planted in 140 s and the proof passes). Its
clock-pin slew passed at 59.2 ps against 60 ps at TT. Change 1 of
stepping B passed its logic checks; stepping B's route was cut off when
the build machine stopped, and the machine was then replaced, taking the
build folder and the build's records with it (record "Release build 4:
the base signed off, two own checks missed"). Each resume started at the
first unfinished stage: after the tree, global route; after the trim, the
sign-off, with `Nothing to be done` for every finished stage.

Commit fe6b79e makes the supply ties finer (0.12 um every 2.218 um,
against 0.216 um every 4.07 um, meant to shorten the rail stubs beside
the macro halos) and has the first ECO pass split a leaf clock net above
55 ps at SS by place. Its clean build, run "Release build 5" (`make
signoff` in a fresh clone of fe6b79e with an empty `build/`), was stopped
during global route: at 22 steps pdngen dropped the outer ties of the
narrower channels, which left stubs of 2.28 um. adcaf29 takes 24 steps
(2.033 um) by a clearance and stub rule, for stubs of at most 1.2 um, and
moves channel clock buffers on a stub to the nearest strap pair (rails
and ties 1.36 / 1.65 mV on the tree stage's database, against
5.40 / 4.72 mV with the old ties; run "Ties what-if, tree stage"), and
70175c9 routes on 14 threads. The clean build of these, run "Release
build 6" (`make signoff` in a fresh clone of 70175c9 with an empty
`build/`, started at 20:23), routed the base with 0 violations; on that
routed base the rails and ties read 1.56 / 1.77 mV and power over the
window 118.62 mW. Its first ECO pass stopped on EST-0104 after two SLVT
swaps; 6fe7893 sets the parasitics up again after such swaps, and the
build, resumed in a fresh clone of 6fe7893 on the same `build/`,
completed the first ECO pass (setup +20.7 ps and hold +12.0 ps before its
route, 0 violations after it). The second pass was stopped during its
route at the end of that session.

Resumed in a fresh clone of bd7cd71 (documents only) on the same
`build/`, the build ran the second pass again, the trim and the base's
sign-off:

    SIGNOFF FAIL stockerau_avg (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Nine register clock pins read up to 77.0 ps against 60 ps at TT, all on
one leaf net whose first-pass split had left seven rotator flops 55 to 64
um from their driver (design review C2). Every other check passed, power
over the window read 118.88 mW, setup +22.0 ps at SS and hold +6.3 ps at
FF, and the own checks passed on that layout (record "Release build 6:
the new ties through routing, and the first ECO pass"). 130218a has the
second pass give every register leaf net still over 55 ps at SS a driver
copy for the cluster of its slowest sink; resumed at 130218a, that
brought every register leaf net to 47.9 ps or less at TT (own probe), but
the copies, made after the pass's hold repair, left three spare flops'
scan inputs up to 7.1 ps short of hold at FF, and the build was stopped
before its sign-off. 0bedf0d makes the split first and repairs hold
after it; resumed at 0bedf0d, the second pass's repair ended at setup
+20.4 ps and hold +12.0 ps as its session estimated them, but on the
routed layout the trim read hold -21.5 ps and ended at -12.6 ps, and an
own probe at FF read -9.59 to -3.93 ps at seven spare flops' scan inputs
behind the copies, while every register leaf net read 46.6 ps or less
at TT (record "Release build 6: the new ties through
routing, and the first ECO pass"). The build was stopped before the
base's sign-off at the end of this session's working time. The
second pass's hold repair read the copies' sinks about 23 ps early at FF,
since the routed SPEF has no node for a copy's input pin. 7d22822 leaves
the nets whose pins the copies changed out of that SPEF, so that they
are estimated from placement (about 12 ps late in an own test of the step
at FF, on the safe side for hold); it has not run in the flow yet. The
second pass, the trim, both sign-offs and stepping B are still to run:
`make signoff` in a fresh clone of this commit on a `build/` folder that
holds release build 6's results starts at the second ECO pass. From an empty `build/` a whole `make
signoff` takes about 7 h 30 min on this machine by release build 6's
stage times, more than one session allows (see Build time).

Release 1.1 is signed off against the limits of its time.
`make signoff` from a fresh clone of bbef8e9 with an empty
`build/` (run "Release build 3", 4 h 40 min 4 s, exit status
0) built the base and stepping B to GDS with their ECOs and ran both
sign-offs with `--record`, the own checks, change 1's logic checks, the XOR
and the spare count:

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(`lock` is not applicable in a clone outside the project's home, and
`record` has nothing to compare against while it records.) The own checks
pass on the same layout: floorplan and scan 18 of 18, scan shift
simulation, four-state simulation, the proofs (including the SRAM gate
proofs and their six planted faults), the turnaround measurement and the
IR shares. Change 1 alone passes its logic checks (size, structure,
crossings, frozen, equiv, rtl), each change uses at most 30 spare gates
(1 and 9), and the XOR of every layer below M1 is empty (17 layers, 19,584,508 shapes equal).

`signoff run --release` then ran on each revision from the project's home,
on that build (`build/` linked to the clone's), where `lock` and `record`
apply (runs "Release 1.1, base" at 5a95a72 and "Release 1.1, stepping B"
at 3aaee4a):

    SIGNOFF PASS stockerau_avg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stockerau_avg_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

`make views` built every view of both revisions from that build (8 min
10 s with two sessions at a time, beside stepping B's `--release` run; run
"Release 1.1, views": GDS, LEF, Liberty and SPEF at SS, TT and FF, the
netlist with and without the physical cells, and the SDC of each mode,
twelve views of each revision in `build/views/A` and `build/views/B`).

`signoff/pending` is empty.

Open, or noticed and left:

* Release 1.2 is not released (above). "Release build 6" holds the
  base through its first ECO pass; its second pass at 0bedf0d leaves hold
  at FF short by up to 9.6 ps at seven spare flops' scan inputs (own
  probe and the trim's view; no sign-off was run on that layout).
  7d22822 changes the second pass's hold repair for it and has not run
  in the flow; the second pass with it, the base's sign-off and own
  checks, stepping B with its sign-off, spare gates and XOR, `signoff run
  --release` on both revisions and `make views` are still to run. `runs/signoff.csv` still
  holds release 1.1's rows.
* A whole `make signoff` from an empty `build/` takes about 7 h 30 min by
  release build 6's stage times, more than a session's six hours, so a
  clean build needs one resume; the ECO passes each rerun the full
  detailed route.
* The IR shares' via stacks on VSS read 2.01 to 2.03 mV of their 2.1 mV
  at a stack of the macro grid (78.448, 54.915) in every run since release
  build 4; the ties do not change it, and no margin is planned there.
* The first ECO pass's clock-net split can leave a far sink on a long
  wire when the copy takes near sinks with it (design review C2): it did
  so in release build 6 (77.0 ps at TT, sign-off failed). The second
  pass now splits such nets again by cluster; the first pass's rule is
  unchanged. The nets into the SRAMs' clock gates, which hold no
  register, read up to 104.2 ps (110.0 ps at 0bedf0d) at a gate's clock
  pin at TT; sign-off
  judges register clock pins against 60 ps and every pin against the
  cells' 320 ps limit, and these are left.
* Hold slack at FF read +5.79 ps on release build 4's base: the review's
  +5 ps aim holds with under 1 ps to spare.
* The core clock's insertion delay misses the review's aim of 400 ps at
  SS. In release 1.2's build the tree step gives a mean leaf arrival of
  439.9 ps and global route 458.8 ps (427.0 and 449.5 ps in release 1.1;
  sign-off read 428 ps on release 1.1's routed base). Moving the clock
  ports took about 60 ps off the way to the root, but the latest gated
  branch sets every branch through the padding, and the free register tree
  took seven padding stages. Tapping the register gates from the free
  tree, as the SRAM gates are, is the fix that would bring it under 400 ps;
  it is not made.
* The new gated branches share only the root of the tree with the free
  registers, so hold repair after the tree added 5,458 cells against
  3,670 in release 1.1, and the hold buffers draw 0.88 mW in the window
  against 0.48 mW (design review P2).
* Left ungated: the input stage's context queue (96 flops, about 0.1 mW),
  since its proof reads the unit on one clock; the register file's
  configuration (about 0.15 mW with the AXI4-Lite slave), since stepping
  B's second change patches that module and finds its registers by name;
  and the rotator's coefficients (0.07 mW), which a gate made late on the
  design's longest paths.
* The accumulator writes of a position's last repeat (about 1 mW in the
  window) are read again only when the next repeat's predecessor was cut
  short by a framing error. They are kept, so that such a position still
  reads the sums that release 1.1 gave it.
* The SRAM power saving rests on the typical-only fakeram view, which
  charges its clock energy on every edge, and is an estimate.
* With the SRAMs clocked only in their access cycles, the macro model's
  unknown output after an unused clocked cycle is no longer reached, so the
  bench would not catch read data taken a cycle late (`doc/verification.rst`).
* Three mutants survive the bench on release 1.2's RTL as sign-off counts
  them (run "Release 1.2, function checks": 96.7%, control 90%). The two
  turnaround clock-gate mutants are caught by an own proof and the third is
  proved not to reach a port (`make formal`, see `doc/verification.rst`).
  Release 1.1's draw had a fourth, the floor request's load condition,
  which release 1.2's draw does not contain. No mutant of the draw falls on
  the new gates or the operand copy; their proofs catch planted faults.
* Hold slack at FF is +9.1 ps on release 1.1's base and +8.7 ps on its
  stepping B: the review's +5 ps holds.
* The records of release build 4 (its `runs/signoff.csv` rows, reports and
  pictures) went with the machine that built them; its figures here are
  those read off its output at the time.

The design is flat, so there is no hierarchy to time flat.

## Build time

`make signoff` took 4 h 40 min 4 s in "Release build 3" and 3 h 56 min in
"Release build 2", each on a machine of this kind (15 cores, 48 GB). A clean build of b01c3bc on
another machine of the same kind, reported with the review of release 1.0,
took 92 minutes in the base's detailed route (35 in both builds) and over 100 in the
first ECO pass's route, and reached the base's sign-off after 7 h 21 min.
The budget below allows for that machine: about 2.6 times the routes'
times of these builds.

| Stage | Release build 2 (min) | Release build 3 (min) | Budget on a slower machine (min) |
| --- | --- | --- | --- |
| Synthesis, floorplan, placement | 14 | 16 | 40 |
| Clock tree | 7 | 6 | 20 |
| Global route | 13 | 14 | 35 |
| Detailed route | 35 | 35 | 95 (92 seen) |
| Fill, report, GDS | 5 | 5 | 15 |
| First ECO pass and its route | 43 | 57 | 120 (over 100 seen) |
| Second ECO pass and its route | 29 | 39 | 90 |
| Trim, report, GDS | 9 | 8 | 20 |
| Base sign-off, own checks, stepping B's preparation, side by side | 20 | 31 | 60 |
| Stepping B: route | 29 | 36 | 80 |
| Stepping B: report, GDS | 4 | 7 | 10 |
| Stepping B: sign-off | 23 | 25 | 50 |
| XOR, spare count | 5 | 2 | 10 |
| Total | 236 | 280 | about 645 |

Release build 4 (release 1.2, df4b4f0) took 15 minutes to placement, 6
for the tree, 20 for global route (with 15 of repair), 53 for detailed
route, 10 for fill, report and GDS, and about 70 for the first ECO pass
(its route on 8 threads beside other runs), then 38 minutes for the second
pass (route on 14 threads) and 5 for the trim, report and GDS: 3 h 38 min
of building from 14:33 to 18:17, less the 6 minutes between the stop after
the tree and the resumed run. Resumed in a new clone, the base's
sign-off, the own checks and change 1's logic checks took about 30
minutes side by side; stepping B's route had not finished its first
optimization pass after 55 minutes when the machine stopped. From release
build 6 on, detailed route and both ECO passes run on 14 threads.

Release build 6 (70175c9, 24-step ties) took 25 minutes to placement
(with `make ci` beside it), 11 for the tree, 31 for global route, 69 for
detailed route on 14 threads, 7 for fill, report and GDS (2 h 22 min to
the routed base), then, resumed, 86 minutes for the first ECO pass (74 of
them its route). The finer ties slowed both routers: global route by 11
minutes and detailed route by 16 against release build 4, on more
threads. Adding the second pass (about 80 minutes), the trim, the
sign-off and stepping B at the times seen, a whole `make signoff` takes
about 7 h 30 min, so it needs one resume across sessions on the same
`build/` folder. Routing only the nets that an ECO pass touched, in
place of a full detailed route after each pass, is the change that would
cut it most; it is not made.

Stages that don't depend on each other already run side by side: the
base's sign-off, the own checks and stepping B's patched RTL, synthesis
and change 1's logic checks. Where the whole run does not fit a session,
`make signoff` is run again in the next session on the same `build/`
folder, from the same commit. `make layout`, its first step, gives every
committed file the time of the last commit that changed it
(`scripts/commit_dates.sh`), so a new checkout does not look newer than a
kept build. The flow's stages and the ECO passes are file targets, so the
run resumes after the last stage that finished. A stage stopped by the
end of a session runs again from its start, and a stage also runs again
wherever a later commit changed one of its inputs. With the budget above,
the first session of a slower machine ends in the second ECO pass, and
the second session finishes the run in about five and a half hours.

Release build 6 exercised the resume four times, each in a fresh clone
with `build/` linked to the same folder: after the first ECO pass failed
(resumed at 6fe7893), after a stop in the second pass's route at the end
of a session (resumed at bd7cd71, whose changes since 6fe7893 were
documents only), after the first base sign-off failed (130218a), and
after the trim, at the start of the base's sign-off (0bedf0d). Each time the log shows `Nothing to be done`
for `place`, `cts` and `route`, the first ECO pass did not run again
after it had finished, and the stage whose script had changed (or that
had been stopped) ran from its start; the flow's GDS merge of the routed
base ran again on every resume (16 to 26 s), since its rule in the
flow's Makefile has a phony prerequisite. The second pass's repair gave
the same figures in its stopped run and in the resumed one at bd7cd71
(96 hold buffers removed, 260 added, setup +16.6 ps and hold +12.0 ps,
14 clock buffers moved, 28 cells moved in all), and its route again
ended with 0 violations.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint and supply checks, sign-off's
early check on the placed database, the project's floorplan and scan check,
the four-state simulation, the proofs and the turnaround measurement. It
took 17 min 50 s in a fresh clone with an empty HOME and no other
environment (commit 8d9684f: "ci: 7 passed, 0 failed"). The proofs now
run beside the function checks and the flow. At 6895ce1 the flow part
(`make flow-ci`, `early`, `check-floorplan-placed`) passed in a fresh clone
with an empty HOME in 19 min 19 s on 4 threads beside other runs, the
function checks passed (run "Release 1.2, function checks") and `make
formal` passed. At 4e2ca6a the whole `make ci` passed in a fresh clone
with an empty HOME in 24 min 48 s, at low priority beside release build
6's synthesis, placement and tree ("ci: 7 passed, 0 failed"; bench 15 of
15, floorplan check 18 of 18 on the placed database).

| Target | What it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL, through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | the flow, one stage at a time |
| `make eco` | on the routed database with its extracted parasitics, two passes each routed again: slow paths swapped to SLVT, hold repaired, and clock nets over the cells' slew limit or with register clock pins over 55 ps at SS split; then register leaf nets still over 55 ps at SS on the routed parasitics split again by cluster, hold repaired once more, hold buffers that the routed layout doesn't need removed and clock buffers moved onto the SRAM channels' straps (up to two rows from their own). Then a threshold-voltage trim (slew drivers to SLVT, short hold paths to slower masters) with no new wires, the final report and the GDS |
| `make layout` | placement to the GDS after the ECO |
| `make signoff` | the layout from a clean build, `signoff run` in full with `--record`, the own checks and stepping B's preparation side by side, then stepping B with its own recorded sign-off, the XOR and the spare count (4 h 40 min on this machine in the run "Release build 3", outside CI; see Build time) |
| `make own-checks` | the own checks on the final layout |
| `make flow-ci` | the flow through global placement with its checks |
| `make early` | sign-off's early check on the placed database |
| `make check-floorplan-placed`, `check-floorplan` | the floorplan and scan targets on the placed or final database |
| `make scan-shift-sim` | a shift through every chain of the final netlist |
| `make four-state` | four-state simulation in Icarus: no control output unknown after reset |
| `make formal` | the proofs in `formal/` (turnaround clock gates and log reads, input due spacing, register window, SRAM clock gates at the wrappers and their units, the register clock gates, the averager's operand copy against release 1.1's averager) |
| `make turnaround` | the bench on the RTL with the turnaround monitor bound in |
| `make sram-activity` | the share of cycles in which each SRAM is clocked over the workload's power window, on the RTL |
| `make power-breakdown` | power by unit and group (clock, sequential, combinational, macro) from a sign-off run's per-instance report (`POWER_RUN`, default `build/signoff/full`) |
| `make ir-shares` | static drop by share of the budget on the final database |
| `make clock-report` | the project's clock report (mean leaf arrivals, register-leaf spread, port registers, slack at both corners) on the final database and its parasitics; `CLOCK_REPORT_SOURCE` names another variant's results |
| `make spare-map` | the spare cells of the final database, by name, master and place |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode) of each stepping in `build/views/` |
| `make stepb-rtl` | stepping B's RTL and bench: copies of the sources with the patches in `eco/` applied, under `build/stepb` |
| `make stepb-bench`, `stepb-function` | the testbench, and also coverage and mutants, on stepping B's RTL through sign-off |
| `make stepb1`, `stepb` | stepping B's metal-only changes on the base's final database: change 1 alone with its touched nets unrouted, for its logic checks; both changes, routed in full, with the report and GDS |
| `make xor` | every layer below M1 of stepping B's GDS against the base's |
| `make stepb-signoff` | sign-off of change 1 alone (logic) and of stepping B in full, the XOR and the spare-gate count |
| `make ci` | all that CI runs |

Tools needed, all installed on the build machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its slang front end),
SymbiYosys with ABC and Z3, Verilator 5, Icarus Verilog and KLayout.
`build/` holds every result and is not committed.

## Spare cells

The spare cells are placed after global placement, in groups of 19 gates
and flops with their tie cells: three NAND2, three NOR2, three inverters,
two each of AOI22, OAI22, MUX2 and BUFx2, and two scan flops. Their inputs
are tied, and the spare flops are clocked and on the scan chains. Groups
g000 to g002 stand at the STATUS register and g003 to g005 at the running
phase register, for the two stepping-B changes. `make spare-map` writes
the map (name, master and place of every spare cell) from the final
database to `build/dft/spare_cells.csv`, and `runs/spare_cells.csv` is its
copy from the signed-off base of run "Release build 3" (2,450 cells: 1,862 gates and flops and 588
tie cells, in 98 groups).

| Region of the core (group centres) | West (x < 113 um) | Middle | East (x > 225 um) |
| --- | --- | --- | --- |
| North (y > 100 um) | 28 | 22 | 25 |
| South, above the macro row | 10 | 6 | 7 |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `stockerau_avg` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | top-level testbench, the simulation models of the SRAM macros and the turnaround monitor |
| `formal/` | SymbiYosys proofs of the turnaround, the input stage, the register window, the SRAM and register clock gates and the averager's operand copy |
| `tests/cases/` | test inputs written for this project |
| `flow/` | ORFS configuration, constraints by mode and the flow's Tcl hooks, the ECO, the hand-off views and stepping B's make rules |
| `eco/` | stepping B: the RTL and bench patches, and the metal-only change scripts on the base's routed database |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift simulation, four-state simulation, turnaround simulation, IR shares, base-layer XOR), the SRAM activity simulation, the power breakdown, the clock-cell count (`tree_count.tcl`) and the commit-time step of `make layout` |
| `signoff/` | sign-off configurations of the base and stepping B, their shared settings, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | table of runs, records of the runs that decided something, layout pictures, the spare-cell map |
