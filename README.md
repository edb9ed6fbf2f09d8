# Stockerau-AVG

Stockerau-AVG is the bulk-motion-corrected A-scan averaging block of a
spectral-domain OCT image processor. It takes A-scans of 2,048 complex depth
bins at two bins a cycle, estimates the phase step between consecutive
A-scans from their correlation, removes the running phase, and averages 1 to
16 repeats of each scan position into coherent and incoherent sums. It is
built flat in ASAP7 at 1.0 GHz with 14 SRAM macros.

![routed layout](runs/layout_routed.png)

## Revisions

Release 1.3 is signed off on both revisions in run "Release build 8"
(figures at fcbe97e; records committed in this commit's parent and this one). Its sources are those of
fcbe97e (with the proof and `make formal` changes of 2d17981 and cac36f1,
which no layout stage reads), built in run "Release build 8". It mends two faults of the base RTL, so of both
revisions: beats that came after a gap inside a burst were correlated
with the arriving A-scan's own data and compared with another bin's
floor, and BVALID and RVALID could rise during an AXI reset (record
"Release build 8: the gap and AXI reset mend, laid out again"). Ports,
register map and schedule are unchanged; the bench's new run
`test=gaps_resets` fails on release 1.2's RTL and passes on release
1.3's. The base was laid out again from synthesis, with a fourth ECO
pass that gives a register clock pin over the slew threshold a leaf
buffer of its own, and setup swaps in the trim; stepping B's two metal
changes were made again on it.

Run "Release build 8" is `make signoff` in a fresh clone of c05477a with
an empty `build/` (started 07:50:57), stopped on purpose when the base's
layout was complete, resumed in a fresh clone of 471fe3d (the base's
sign-off failed `clocks`: `spare_g025_flop_1/CLK` at 96.8 ps at TT,
against 60 ps), and resumed in a fresh clone of fcbe97e, which adds the
fourth ECO pass and the trim's setup swaps. From fcbe97e the build
signed off both revisions:

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

`signoff run --release` was not run on release 1.3 (see Status).

Release 1.2 is commit b0cc459: the sources of 5381bea with the
sign-off records of their build. It brings power over the workload's
sustained window under the limit of 120 mW on both revisions (119.06 mW
on the base, 118.85 mW on stepping B, against 122.14 and 121.93 mW in
release 1.1) and changes nothing that the ports show. Its power changes
are those of df4b4f0 (register leaves of the core tree in BUFx12f LVT,
the clock ports above the tree root, clock gates on the registers that
hold, a gated operand copy for the averager's 1/N products; record
"Power over the sustained window"); the commits since then change the
supply ties, the ECO passes, the trim and stepping B's second change.

Run "Release build 7" is `make signoff` in a fresh clone of 2bf36f5 with
an empty `build/` (started 07:44:59), stopped on purpose after the first
ECO pass and resumed in a second fresh clone of 2bf36f5, then resumed in
fresh clones of a6722e3, 4559036 and 5381bea on the same `build/`. Its first base
sign-off at 2bf36f5 failed on hold at FF (-16.9 ps at 13 spare flops'
scan inputs, a flaw in the second ECO pass's view of its own clock
split); a6722e3 adds a third ECO pass, which repairs hold on the routed
parasitics, and 4559036 has the trim read the parasitics for each
corner, after the base signed off at a6722e3 with hold at FF of only
+3.06 ps. At 4559036 the base signed off with +8.2 ps, but stepping B
missed hold by 15.2 ps on the path that its second change adds from the
AXI address register into the STATUS read data; 5381bea takes that path
through three spare buffers and aims the trim at 12 ps. From 5381bea the
build signed off both revisions (record
"Release build 7: both revisions from one clean build, with a third ECO
pass"). `signoff run --release` then passed on each revision from the
project's home on that build, at b0cc459 (runs "Release 1.2, base" and
"Release 1.2, stepping B"):

    SIGNOFF PASS stockerau_avg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stockerau_avg_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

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
show. Judged against today's limits it misses the power goal over the
window (122.14 mW on the base, 121.93 mW on stepping B).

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
| 1.3 | Base (stepping A) | SIGNOFF PASS (27 passed in the build; `--release` not run) | +21.1 (func SS), +10.6 (FF) | 118.69 | not measured | none | reference | release build 8, base; fcbe97e |
| 1.3 | Stepping B | SIGNOFF PASS (28 passed in the build; `--release` not run) | +21.1 (func SS), +10.4 (FF) | 118.49 | not measured | change 1: 1 (g004); change 2: 12 (g018, g015, g011, g000, g001) | empty: 17 layers, 19,620,226 shapes equal | release build 8, stepping B; fcbe97e |
| 1.2 | Base (stepping A) | SIGNOFF PASS (27 passed in the build; 29 passed with `--release`) | +17.0 (func SS), +9.0 (FF) | 119.06 | 104.47 (run "Release build 7, whole-run power") | none | reference | release build 7, base; 5381bea (release 1.2: b0cc459) |
| 1.2 | Stepping B | SIGNOFF PASS (28 passed in the build; 30 passed with `--release`), no cell added, removed, resized or moved | +19.1 (func SS), +5.1 (FF) | 118.85 | 104.38 (run "Release build 7, whole-run power") | change 1: 1 (g004); change 2: 12 (g018, g015, g011, g000, g001) | empty: 17 layers, 19,631,963 shapes equal | release build 7, stepping B; 5381bea (release 1.2: b0cc459) |
| 1.1 | Base (stepping A) | SIGNOFF PASS (27 passed in the build; 29 passed with `--release`) against the limits of its time; against today's limits it misses `power_mw` over the window | +17.8 (func SS), +9.1 (FF) | 122.14 (run "Release 1.1, window power"), over the limit | 107.27 | none | reference | release build 3, base; bbef8e9 (release 1.1: 3aaee4a) |
| 1.1 | Stepping B | SIGNOFF PASS (28 passed in the build; 30 passed with `--release`) against the limits of its time, no cell added, removed, resized or moved; misses `power_mw` over the window | +17.2 (func SS), +8.7 (FF) | 121.93 (run "Release 1.1, window power"), over the limit | 107.19 | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,584,508 shapes equal | release build 3, stepping B; bbef8e9 (release 1.1: 3aaee4a) |
| 1.0 | Base (stepping A) | SIGNOFF PASS (27 passed in the build; 29 passed with `--release`) against the limits of its time | +20.9 (func SS), +7.6 (FF) | 152.56 on the routed base before its ECO passes (run "Release 1.0 rebuild"), over the limit | 141.24 | none | reference | release build 2, base; c651911 (release 1.0: 6c7b77d) |
| 1.0 | Stepping B | SIGNOFF PASS (28 passed in the build; 30 passed with `--release`) against the limits of its time, no cell added, removed, resized or moved | +21.0 (func SS), +8.3 (FF) | not measured | 141.17 | change 1: 1 (g004); change 2: 9 (g018, g015, g011, g000) | empty: 17 layers, 19,660,699 shapes equal | release build 2, stepping B; c651911 (release 1.0: 6c7b77d) |

Release 1.2's earlier builds are in `runs/`: release build 4 signed the
base off at df4b4f0 (118.84 mW) but missed two own checks, and release
build 6 missed clock-pin slew and then hold at FF; neither reached a
signed-off stepping B.

## Power

Sign-off's power over the testbench's window of sustained input in the
workload run (`test=workload`, 16,525 to 27,999 ns of its 28,417 ns) at
the typical corner, in mW; the whole-run figure stands beside it in the
revision table. The specification's SRAM allowance (81.0 mW) is counted
with the macros. SRAM figures rest on the typical-only fakeram views and
are estimates. Releases 1.0 and 1.1 were signed off over the whole run,
which begins with about 16.5 us of idle reset and configuration.
Release 1.1 is the "before", release 1.2 the "after"; each figure is
sign-off's on the final layout of the run named.

| Group | Release 1.1, base (run "Release 1.1, window power") | Release 1.1, stepping B (same) | Release 1.2, base (run "Release build 7, base sign-off") | Release 1.2, stepping B (run "Release build 7, stepping B sign-off") |
| --- | --- | --- | --- | --- |
| Clock tree and clock gates | 7.35 | 7.35 | 5.92 | 5.92 |
| Registers | 8.71 | 8.68 | 7.83 | 7.80 |
| Other standard cells | 14.83 | 14.66 | 14.07 | 13.90 |
| SRAM macros, Liberty | 10.24 | 10.24 | 10.24 | 10.24 |
| SRAM allowance | 81.00 | 81.00 | 81.00 | 81.00 |
| Total | 122.14 | 121.93 | 119.06 | 118.85 |

By unit (`make power-breakdown` on the same reports, mW over the window):

| Unit | Release 1.1, base | Release 1.1, stepping B | Release 1.2, base | Release 1.2, stepping B |
| --- | --- | --- | --- | --- |
| Clock tree | 7.14 | 7.14 | 5.78 | 5.78 |
| Averager (`u_averager`) | 11.10 | 11.09 | 9.77 | 9.76 |
| Replay buffer (`u_replay`) | 7.07 | 7.05 | 6.56 | 6.55 |
| Rotator (`u_rotator`) | 4.87 | 4.84 | 4.93 | 4.88 |
| Top level (buffers between units) | 3.00 | 2.87 | 3.25 | 3.15 |
| Noise mask (`u_mask`) | 2.97 | 2.97 | 2.52 | 2.52 |
| Phase estimator (`u_estimator`) | 2.65 | 2.65 | 2.57 | 2.57 |
| Turnaround (`u_turnaround`) | 1.05 | 1.04 | 0.74 | 0.70 |
| Hold buffers | 0.48 | 0.48 | 1.14 | 1.14 |
| Input, registers, reset, spares | 0.81 | 0.81 | 0.80 | 0.80 |
| All, without the allowance | 41.14 | 40.93 | 38.06 | 37.86 |

Release 1.2 takes 3.08 mW off the base in the window, with 0.94 mW of
margin to the limit. The clock tree and the gated registers give most of
it; the hold buffers draw 0.66 mW more than in release 1.1, since the
gated branches share only the root of the tree with the free registers
(design review P2) and the third ECO pass added 396. The record "Power
over the sustained window" in `runs/` gives each change with the line
of release 1.1's report that it answers, and release 1.2's figures on
the routed base before its ECO passes (118.64 mW in release build 4).

Release 1.3 (run "Release build 8, base sign-off", `make power-breakdown`
on its report) draws 118.69 mW on the base over the same window, 1.31
mW under the limit: clock tree and clock gates 5.67, registers 7.90,
other standard cells 14.02, SRAM Liberty 10.10, allowance 81.00. By
unit: clock tree 5.53, averager 10.00, replay buffer 6.42, rotator 4.50,
top level 3.50, phase estimator 2.64, noise mask 2.48, hold buffers
1.05, turnaround 0.71, input, registers, reset and spares 0.87. The
mended reader and mask draw about as before (replay buffer 6.56 and noise
mask 2.52 mW in release 1.2, on another layout). Stepping B: 118.49 mW.

## Targets and results
Figures are release 1.3's base (stepping A) from run "Release build 8,
base sign-off" (sign-off in `make signoff` at fcbe97e, on the build of
run "Release build 8") and the own checks on the same layout; stepping
B's are in the revision table above. SRAM figures rest on the
typical-only fakeram views and are estimates. The flow: synthesis to
GDS, four ECO passes on the routed layout (SLVT swaps, hold repair and
clock-net splits; leaf splits by cluster, hold repair, hold-buffer
removal and clock buffers onto the SRAM channels' straps; hold repair on
the routed parasitics; a leaf buffer for each register clock pin still
over 55 ps at SS, and hold repair), each routed again, and a
threshold-voltage trim (record "Release build 8: the gap and AXI reset
mend, laid out again").

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz, slack >= 0 (the review's aim: +10 ps) | +21.1 ps (func SS, `u_rotator.difference[7]` to `u_rotator.bin[1].q_difference_middle[22]`); TT +243.4 ps, FF +325.1 ps; shift +4.83 ns at SS | release build 8, fcbe97e |
| Hold at SS, TT and FF, both modes | >= 0 (the review's aim: +5 ps at FF) | +28.8 ps SS, +18.5 ps TT, +10.6 ps FF, in both modes | release build 8, fcbe97e |
| Clocks at port registers | 5% of the period (50 ps) in func | port registers within 32.7 ps of the mean at SS in func (28.6 ps at TT, 26.6 ps at FF; 32.7 ps in shift, against 500 ps) | release build 8, fcbe97e |
| Core clock insertion and spread (review's aims) | 400 ps, 60 ps | sign-off's mean register arrival of `core_clk` 340.9 ps at SS, and its skew figure 67 ps; the project's clock report (`make clock-report`) was not run on release build 8 | release build 8, fcbe97e |
| Clock-pin slew at TT (sign-off's ASAP7 limit) | 60 ps | 43.9 ps, 0 of 8,632 pins over | release build 8, fcbe97e |
| Input slew | 320 ps (cell limit) | worst signal pin 277.8 ps at SS, 271.4 ps at TT, 280.6 ps at FF | release build 8, fcbe97e |
| Power over the workload's sustained window (sign-off, TT) | <= 120 mW | 118.69 mW (the whole run was not measured on release 1.3) | release build 8, fcbe97e |
| A-scan interval, sustained | <= 1,040 cycles | 1,040 | release build 8 (bench), fcbe97e |
| First averaged bin after the final repeat's first bin | <= 1,100 cycles, constant | 1,086 in every run, spread 0 | release build 8 (bench), fcbe97e |
| Phase turnaround | <= 48 cycles | 48 in every A-scan of every bench run, `test=gaps_resets` among them, from the sum holding the last bin to the first rotated bin | turnaround monitor on the bench (`make turnaround`), release build 8, fcbe97e |
| Outline | 2:1, long side west to east, die area 56,800 to 57,320 um2 | die 338.58 x 169.29 um (57,318 um2), core 334.26 x 164.97 um | release build 8, fcbe97e |
| Utilization incl. spares and macros | 54% (own check: at most 55%) | 54.76% (cells 11,236 um2 with taps, macros 18,960 um2, core 55,143 um2) | own floorplan check, release build 8, fcbe97e |
| Spare cells | 2 to 3% of cell area | 98 groups, 2.37% of the final cell area (258.6 um2) | own floorplan check, release build 8, fcbe97e |
| Scan | 10 balanced chains | 10 chains of 862 or 863 flops, 8,627 scan flops; shift simulation of every chain passes (1,063 cycles) | own checks, release build 8, fcbe97e |
| Standard cells | about 50,000 | 81,042 placed, taps and fill aside (65,688 without buffers and ties by sign-off's count; planned size corrected in the specification); 69,687 synthesized | release build 8, fcbe97e |
| SLVT share | <= 32% of cells | 13.0% of 81,042 cells, taps and fill aside | own floorplan check, release build 8, fcbe97e |
| Static IR drop | <= 2% per rail | VDD 3.85 mV (0.55%), VSS 4.76 mV (0.68%) (sign-off, bump feed points, power over the window); own share analysis at 0.5 toggles a cycle, every share within its budget: mesh and bumps 4.67 / 6.18 mV (9.0), via stacks 1.31 / 2.04 mV (2.1), rails and ties 1.61 / 1.47 mV (2.9), total 6.05 / 7.51 mV (14.0) on VDD / VSS | release build 8 and own IR shares, fcbe97e |
| Signal and supply layers | M1 to M7, M8 and M9 | routing on M2 to M7 (389,841 um), supply mesh on M8 and M9 | release build 8, fcbe97e |
| DRC, LVS | clean | DRC: 0 markers in judged rules on the 116 of 578 windows that the deck ran on (116,714 in the 19 rules that stock blocks also break, not judged); LVS passes; router violations 0 | release build 8, fcbe97e |
| RTL against the final netlist | every register proved | 8,653 registers' next states, 8,441 clocks and resets, 1,882 macro inputs proved | release build 8, fcbe97e |
| Bench, coverage, mutants, gate-level bench | pass | pass; 12 runs; lines 99.9%, branches 99.1%, mutants 93.3% (control 90%), 4 survivors, each caught by an own proof or proved not to reach a port (`make formal`); bench passes on the synthesized and final netlists | release build 8, fcbe97e |

## Status

Release 1.3 is signed off: both revisions give SIGNOFF PASS with power
over the window under 120 mW in one `make signoff` (run "Release build
8", resumed as Revisions says; base 118.69 mW, stepping B 118.49 mW),
the XOR of stepping B against the base is empty (17 layers, 19,620,226
shapes), its changes use 1 and 12 spare gates, and `signoff/pending` is
empty. The make itself exits 1 only because of the own formal check's
jobserver time-out described below. State:

* The two RTL faults are mended in both revisions (c05477a), each with a
  bench test that fails on release 1.2's RTL and passes on release 1.3's
  (`test=gaps_resets`; 194 and 452 errors on release 1.2).
* `signoff run --release` was not run on release 1.3: each revision's
  run takes about 50 minutes of the machine, and the session ended
  first. Release 1.2's passed (29 and 30 passed). `make views` was not
  run on release 1.3 either.
* In the build at fcbe97e, the own check `make formal` failed on one
  task: `turnaround.sby`'s `gate20`, an expected failure, spent its
  20-minute time-out waiting for a job slot from make's jobserver (5 s of
  process time); every other task gave its expected result. 2d17981
  runs sby outside make's jobserver, and `make formal` at cac36f1, which adds the proof of the new surviving mutant, passed in a
  fresh clone in 13 min 28 s (16 proofs pass, 21 planted faults fail).
  The other own checks passed on the final base (below).

In the build, at fcbe97e (`lock` is not applicable in a clone outside
the project's home, and `record` has nothing to compare against while it
records):

    SIGNOFF PASS stockerau_avg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        SIGNOFF PASS stockerau_avg_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Slack by mode and corner on the base, setup and hold in ps (sign-off,
register paths):

| Mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
| --- | --- | --- | --- | --- | --- | --- |
| func | +21.1 | +28.8 | +243.4 | +18.5 | +325.1 | +10.6 |
| shift | +4,830.1 | +28.8 | +4,859.4 | +18.5 | +4,869.6 | +10.6 |

The worst hold path at FF ends at `u_rotator.bin[1].real_middle[1]/D`,
the worst setup path at SS at `u_rotator.bin[1].q_difference_middle[22]/D`.
The trim gave the one path that the third pass's route had left at
+0.82 ps (`u_averager.pong_we` to `u_averager.previous_word[13]`) eleven
SLVT masters; the routing of the fourth pass had already moved it to
+11.5 ps.

Stepping B (run "Release build 8, stepping B sign-off"): SIGNOFF PASS, 28 passed; setup +21.1 ps at SS, +238.4 at TT, +320.9 at FF; hold +30.1 ps at SS, +19.6 at TT, +10.4 at FF; worst clock pin 45.7 ps at TT; 118.49 mW over the window; `frozen` passed (no cell added, removed, resized or moved); spare gates 1 and 12; XOR empty.

The own checks passed on the base's final layout in the same build:
floorplan and scan 18 of 18, the scan shift simulation (10 chains, 1,063
cycles), the four-state simulation, the IR shares, the spare map and the
turnaround measurement (48 cycles in every run); the proofs as above.
Change 1 of stepping B passed its logic checks (size, structure,
crossings, equiv, frozen, rtl).

Open, or noticed and left:

* Framing rule kept from the mend's review (design review M1): a burst
  cut short right after an upper beat, with a first beat 0 to 2 cycles
  later, loses that word in the write stream's one-word buffer, and a
  lone lower beat is never written. The specification (Framing errors)
  leaves bins of beats `2v` and `2v + 1` undefined when the previous
  A-scan has no beat `2v + 1` or it came less than 12 cycles before the
  first beat, and the bench does not check them. The model leaves more
  bins open than that rule in the same case.
* The AXI reset clears the slave's handshake registers on the first
  `s_axi_aclk` edge that samples it only when `s_axi_aresetn` is asserted
  with the AXI input timing (Interface); asserted at any other time, a
  register may show an unsettled value for one edge (design review M5).
  Sign-off's `crossings` takes that path's listed scheme ("other") as
  stated and does not verify it.
* The register window proof holds `start_next` low: with it free, `abc
  pdr` did not finish in 3,000 s. The wait that a start's forced floor
  read adds to a register access is proved (12 cycles), its effect on the
  access's data is not (`doc/verification.rst`).
* The four ECO passes and the project's clock report read the routed
  SPEF once in a session of the slow and the fast corner, and the fast
  corner's hold then reads up to 12 ps off sign-off's (run "SPEF corner
  test"). The trim reads it for each corner and its view has equalled
  sign-off's; the passes' repairs to +12 ps are judged on the single
  read. The passes are not changed, since each change would route the
  layout again.
* The first two ECO passes hang their copies of clock drivers on the net
  that feeds each original, and look at no upper net again: in release
  build 8 that left one register on an upper net at 96.8 ps at TT. The
  fourth pass mends such pins after the fact (only standard-cell
  registers; the SRAMs' clock pins read 55 to 57 ps at SS, which
  sign-off does not hold to the register limit). The upper net's buffer
  inputs still read 77 to 122 ps at SS (cells' limit 320 ps).
* The second ECO pass estimates from placement the nets whose pins its
  leaf clock split changes; the third pass repairs hold on the routed
  parasitics afterwards. The second pass's view is unchanged.
* The trim's setup message (`FLW-0997`) prints every path's slack as 0.0
  ps: it prints the path end's slack in seconds as ps. The paths that it
  swapped were those under +15 ps at SS (one path in release build 8).
* Setup at SS is +21.1 ps on the base; the trim aims at +15 ps, with 5
  ps for stepping B's routing again. Hold at FF is +10.6 ps on the base
  and +10.4 ps on stepping B (setup +21.1 ps at SS).
* Power over the window is 118.69 mW on the base, 1.31 mW under the
  limit; 118.49 mW on stepping B.
* Several setup paths end at an accumulator SRAM's pins, timed with the
  typical-only fakeram view, and are estimates.
* The IR shares' via stacks on VSS read 2.04 mV of their 2.1 mV at a
  stack of the macro grid (78.448, 54.915), as in every run since
  release build 4; no margin is planned there.
* Utilization is 54.76%, 0.24 points under the own check's 55%
  (54.82% in release 1.2); synthesis gave 69,687 cells, against 68,906
  in release 1.2.
* A whole `make signoff` from an empty `build/` takes over 5 hours of
  working time on this machine (see Build time); on the slower machine
  of the budget it needs the resume. Every ECO pass and stepping B route
  the whole layout again.
* `runs/spare_cells.csv` is the map that stepping B's change scripts
  read. It is release build 7's map, which names 97 of release build 8's
  98 spare groups (the new group `g097` is left out, so no change takes
  it); `make spare-map` writes the full map of the final base.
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
* Four mutants survive the bench on release 1.3's RTL as sign-off counts
  them (93.3%, control 90%). The two turnaround clock-gate mutants are
  caught by an own proof, and the other two are proved not to reach a
  port (`make formal`, see `doc/verification.rst`).
* The routed base's GDS is written again on every resume, since the
  flow's GDS merge has a phony prerequisite; whether the file is byte for
  byte the same was not checked.
* Every ECO script and stepping-B patch in the tree runs in release 1.3's
  build; none had to be set aside. The stepping-B patches were rebased
  on the new bench (1bab2b3), with their RTL hunks unchanged.
* The records of release build 4 (its `runs/signoff.csv` rows, reports and
  pictures) went with the machine that built them; its figures in `runs/`
  are those read off its output at the time.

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
| Third ECO pass and its route (from release 1.2) | - | - | 90 |
| Trim, report, GDS | 9 | 8 | 20 |
| Base sign-off, own checks, stepping B's preparation, side by side | 20 | 31 | 60 |
| Stepping B: route | 29 | 36 | 80 |
| Stepping B: report, GDS | 4 | 7 | 10 |
| Stepping B: sign-off | 23 | 25 | 50 |
| XOR, spare count | 5 | 2 | 10 |
| Total | 236 | 280 | about 735 |

Release build 7 (release 1.2) ran on a replaced machine of the same kind
(15 cores, 48 GB), with nothing else beside it, and was about twice as
fast in both routers as release build 6. Its working time, stage by
stage, from the flow's logs and the make's output (the stops, the failed
sign-off at 2bf36f5 with the stepping B built on it, and the time spent
on the causes left out):

| Stage | Release build 7 (min) |
| --- | --- |
| Synthesis, floorplan, placement | 13 |
| Clock tree | 6 |
| Global route (16 of it repair) | 19 |
| Detailed route (14 threads) | 32 |
| Fill, report, GDS | 6 |
| First ECO pass and its route (14 threads) | 43 |
| Second ECO pass and its route (14 threads) | 40 |
| Third ECO pass and its route (14 threads) | 34 |
| Trim, report, GDS | 8 |
| Base sign-off, own checks, stepping B's preparation, side by side | 27 |
| Stepping B: route, report, GDS | 46 |
| Stepping B: sign-off | 27 |
| XOR, spare count | 3 |
| Total | 303 (5 h 3 min) |

Release build 8 (release 1.3) ran on a machine of the same kind, with
nothing else beside the routes. Its working time, stage by stage, from
the flow's logs and the make's output (the stops, the failed base
sign-off at 471fe3d and the time spent on its cause left out):

| Stage | Release build 8 (min) |
| --- | --- |
| Synthesis, floorplan, placement | 12 |
| Clock tree | 6 |
| Global route (with repair) | 15 |
| Detailed route (14 threads) | 29 |
| Fill, report, GDS | 5 |
| First ECO pass and its route (14 threads) | 35 |
| Second ECO pass and its route (14 threads) | 40 |
| Third ECO pass and its route (14 threads) | 37 |
| Fourth ECO pass and its route (14 threads) | 42 |
| Trim, report, GDS | 8 |
| Base sign-off, own checks, stepping B's preparation, side by side | 50 |
| Stepping B: route, report, GDS | 45 |
| Stepping B: sign-off | over 72 (running) |
| XOR, spare count | - |
| Total | over 396 (stepping B's sign-off still running) |

The resume was exercised once on purpose, as design review finding 2 of
release 1.1 asked: `make signoff` was stopped (its whole process group)
at 09:44:18, right after the first ECO pass had finished, and run again
at 09:44:30 in a fresh clone of the same commit (2bf36f5) with `build/`
linked to the same folder. The log shows `Nothing to be done` for
`place`, `cts` and `route`, the first ECO pass did not run again, and
the synthesized netlist, the floorplan, placement, tree and routed
databases, the routed base's final database and both of the first pass's
databases kept their SHA-1 sums; the second pass then ran from its
start. Only the routed base's GDS was written again (13 s; the flow's
GDS merge has a phony prerequisite, and the old file was overwritten
before it could be compared). The later resumes in fresh clones of
a6722e3, 4559036 and 5381bea started at the third pass, at the trim
and at the trim again, the stages whose scripts those commits changed (record "Release build 7:
both revisions from one clean build, with a third ECO pass").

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
wherever a later commit changed one of its inputs. With the budget above
(about 735 minutes with the third ECO pass), the first session of a
slower machine ends in the second ECO pass, the second in stepping B's
sign-off, and a third finishes the run in under an hour.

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
15, floorplan check 18 of 18 on the placed database). At fcbe97e, `make ci` failed on the
`gate20` time-out described in Status; at 2d17981 the whole `make ci`
passed in a fresh clone with an empty HOME in 30 min 18 s, at low
priority beside release build 8's sign-off and stepping B's route
("ci: 7 passed, 0 failed"; bench 16 of 16 items with its 12 runs,
floorplan check 18 of 18 on the placed database).

| Target | What it does |
| --- | --- |
| `make bench` | the testbench runs on the RTL, through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | the flow, one stage at a time |
| `make eco` | on the routed database with its extracted parasitics, three passes each routed again: slow paths swapped to SLVT, hold repaired, and clock nets over the cells' slew limit or with register clock pins over 55 ps at SS split; then register leaf nets still over 55 ps at SS on the routed parasitics split again by cluster, hold repaired once more, hold buffers that the routed layout doesn't need removed and clock buffers moved onto the SRAM channels' straps (up to two rows from their own); then hold repaired on the second pass's routed parasitics alone; then a leaf buffer of its own for each standard-cell register clock pin still over 55 ps at SS, and hold repaired again. Then a threshold-voltage trim on the parasitics read for each corner (data cells of paths under +15 ps at SS to SLVT, slew drivers to SLVT, short hold paths to slower masters) with no new wires, the final report and the GDS |
| `make layout` | placement to the GDS after the ECO |
| `make signoff` | the layout from a clean build, `signoff run` in full with `--record`, the own checks and stepping B's preparation side by side, then stepping B with its own recorded sign-off, the XOR and the spare count (5 h 3 min of working time on this machine in the run "Release build 7", outside CI; see Build time for release build 8) |
| `make own-checks` | the own checks on the final layout |
| `make flow-ci` | the flow through global placement with its checks |
| `make early` | sign-off's early check on the placed database |
| `make check-floorplan-placed`, `check-floorplan` | the floorplan and scan targets on the placed or final database |
| `make scan-shift-sim` | a shift through every chain of the final netlist |
| `make four-state` | four-state simulation in Icarus: no control output unknown after reset |
| `make formal` | the proofs in `formal/` (turnaround clock gates and log reads, input due spacing and start limit, register window and floor access time, SRAM clock gates at the wrappers and their units, the register clock gates and the previous reader's fetch flag, the averager's operand copy against release 1.1's averager), each with planted faults that must fail |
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
copy from the signed-off base of run "Release build 7" (2,425 cells: 1,843
gates and flops and 582 tie cells, in 97 groups; the count of groups
follows the cell area at global placement). Stepping B's change scripts
read that copy. Release build 8's base has 98 groups (2,450 cells: 1,862
gates and flops and 588 tie cells); its new group `g097` is not in the
copy, so no change takes it. Groups by region on release build 8's base
(`make spare-map` there):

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
