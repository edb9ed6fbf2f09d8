Runs
====

Each row is a run that decided something. Timing is at the slow corner with
5% derates and the specification's uncertainty; before the clock tree the
clocks are ideal. Area is the standard-cell area without the 18,960 um2 of
macros. A dash means that the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - First synthesis, ``LANES = 2``
     - c1a0057
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 77,853
     - 9,712
   * - First synthesis, ``LANES = 1``
     - c1a0057
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 68,216
     - 8,466
   * - Floor merge read by Yosys
     - c1a0057
     - mutant check, run without a mutant
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - First placement
     - 61e55c3, flow of e1af060
     - detailed placement
     - -6.2
     - -30.1
     - -11.9 (fast, ideal clocks)
     - -
     - -
     - 84,080
     - 10,293
   * - Own checks seen to fail
     - 8f1b245
     - global placement (CI flow)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Clock trees and repair after the tree
     - bf97903
     - clock tree, setup and hold repair
     - -40.4
     - -960.1
     - 2.8 (fast)
     - -
     - -
     - 88,371
     - 10,780
   * - First global route
     - bf97903
     - global route and repair, detailed route stopped in its second pass
     - -54.2
     - -1,324.6
     - 9.8 (fast)
     - 0
     - -
     - 89,049
     - 10,856
   * - Static IR drop by share of the budget
     - 6803e2d, database of the clock tree run
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Products split and scale copies
     - 27374c8
     - global route and repair (routing stopped)
     - -59.0
     - -551.4
     - 9.9 (fast)
     - 0
     - -
     - 90,915
     - 11,122
   * - First detailed route and GDS
     - bf97903
     - GDS
     - -
     - -
     - -
     - -
     - 0 (router), 3 corner spacings (routing check)
     - 89,049
     - 10,856
   * - First full sign-off
     - 07e7cfb, layout of bf97903
     - sign-off of the routed layout
     - -43.5
     - -802.1
     - -23.1 (SS), -19.1 (FF)
     - -
     - 801 (M6.W.2)
     - 89,049
     - 10,550 (sign-off)
   * - Second layout
     - bcae12a
     - GDS, extracted timing at the flow's corners
     - +1.4
     - 0
     - -23.5
     - 0
     - 0 (router), 3 corner spacings (routing check)
     - 89,821
     - 11,022
   * - Sign-off of the second layout
     - b27b15f, flow of bcae12a
     - sign-off of the routed layout before the hold ECO
     - +1.4
     - 0
     - -24.6 (SS), -24.2 (FF)
     - -
     - 0
     - 89,821
     - 10,716 (sign-off)
   * - Hold ECO and final sign-off
     - RTL b27b15f, flow and ECO of af6543e
     - ECO, GDS, sign-off (SIGNOFF OPEN, rtl pending)
     - +0.5
     - 0
     - +20.9 (SS), +3.8 (FF)
     - -
     - 0
     - 90,528
     - 10,767 (sign-off)
   * - RTL proof on the synthesized netlist
     - 41e083e
     - synthesis, sign-off ``rtl`` check (pass)
     - -
     - -
     - -
     - -
     - -
     - 70,322
     - 8,679
   * - Bump pattern and macro straps
     - RTL 38e277b, flow of 68d6fb6
     - clock tree, own IR shares
     - +0.2
     - 0
     - +2.8 (fast)
     - -
     - -
     - 89,126
     - 10,965
   * - Clock tree design
     - RTL b27b15f, placement of bcae12a, tree of b70d6f3
     - clock tree, setup and hold repair
     - +10.4
     - 0
     - +14.3 (SS), +9.5 (FF)
     - -
     - -
     - 88,686
     - 11,003
   * - Clock tree design, global route
     - RTL b27b15f, placement of bcae12a, tree of b70d6f3
     - global route and repair
     - +8.4
     - 0
     - +16.9 (SS), +9.9 (FF)
     - 0
     - -
     - -
     - -
   * - Stepping B
     - RTL b27b15f with the stepping-B patches, ECO of 9899312
     - metal-only ECO of both changes, GDS, sign-off (routing: 2 corner spacings)
     - +0.5
     - 0
     - +20.9 (SS), +3.9 (FF)
     - -
     - 0 (deck), 2 (router rules)
     - 90,528
     - 10,767 (sign-off)
   * - Closure layout, global route
     - 4284a80 (RTL 41e083e)
     - global route and repair
     - -2.1
     - -3.3
     - +17.6 (SS), +9.0 (FF)
     - 0
     - -
     - -
     - -
   * - Closure sign-off
     - 4284a80
     - detailed route, ECO (916 hold buffers, 14 SLVT swaps), GDS, sign-off
     - +20.8
     - 0
     - +12.2 (SS), +6.7 (FF)
     - 0
     - 0 (deck and router)
     - 82,787
     - 11,003 (sign-off)
   * - Stepping B on the closure base, change 1
     - RTL 063d0ce with the phase-clear patch, ECO of 61efe40
     - metal-only ECO of change 1, GDS, logic sign-off (change 2 stopped in routing)
     - -
     - -
     - -
     - -
     - 0 (router), 3 corner spacings (routing check)
     - -
     - -
   * - Sign-off of the first ECO pass (stopped after timing)
     - 2332ec4 to dca7e82
     - ECO with the clock-net split, GDS, sign-off to the timing checks
     - met
     - 0
     - -61.6 (SS)
     - 0
     - -
     - -
     - -
   * - Closure sign-off, second ECO pass
     - 9bb3ded
     - second ECO pass (1,156 hold buffers), GDS, sign-off
     - +18.8
     - 0
     - +17.8 (SS), +3.3 (FF)
     - 0
     - 0 (deck and router)
     - 83,944
     - 11,088 (sign-off)
   * - Closure sign-off, trim
     - 1d4ef0f
     - threshold-voltage trim of the second ECO pass (27 swaps), GDS, sign-off: PASS
     - +18.9
     - 0
     - +21.1 (SS), +7.4 (FF)
     - 0
     - 0 (deck and router)
     - 83,944
     - 11,088 (sign-off)
   * - Closure sign-off, third pass
     - 50f108d
     - third ECO pass (1,647 hold buffers out, 38 clock buffers onto the channel straps), reroute, trim (23 swaps), GDS, sign-off: PASS
     - +13.0
     - 0
     - +23.0 (SS), +8.2 (FF)
     - 0
     - 0 (deck and router)
     - 82,297
     - 10,968 (sign-off)
   * - Stepping B, first full route
     - a82cfb8
     - both changes, full route, GDS, sign-off: FAIL (electrical, goals)
     - +13.1
     - 0
     - +13.9 (SS), +5.6 (FF)
     - 0
     - 0 (deck and router)
     - 82,297
     - 10,968 (sign-off)
   * - Stepping B sign-off
     - 47389e7
     - both changes with the repeaters and the tie load, full route, GDS, sign-off: PASS
     - +14.7
     - 0
     - +15.1 (SS), +3.1 (FF)
     - 0
     - 0 (deck and router)
     - 82,297
     - 10,968 (sign-off)
   * - Second ECO pass, merged
     - 4fe11b9, on the stage-built first pass
     - hold-buffer removal, hold repair and channel buffers in one pass, one route, trim, sign-off timing
     - +20.0
     - 0
     - +4.85 (FF)
     - 0
     - 0 (router)
     - -
     - -
   * - Release build, base
     - 4fe11b9, clean clone
     - make signoff: synthesis to the trimmed second ECO pass, GDS, sign-off: FAIL (clocks)
     - +20.0
     - 0
     - +11.2 (SS), +9.0 (FF)
     - 0
     - 0 (deck and router)
     - 81,944
     - 10,949 (sign-off)
   * - Release build, stepping B
     - 4fe11b9, clean clone
     - make signoff: both changes on the release base, full route, GDS, sign-off: FAIL (clocks); XOR empty
     - +20.5
     - 0
     - +11.5 (SS), +8.8 (FF)
     - 0
     - 0 (deck and router)
     - 81,944
     - 10,949 (sign-off)
   * - First ECO pass with the leaf split
     - 0e9b555, on the release base
     - first pass with the leaf clock split, route, sign-off timing: clocks pass (50.98 ps), hold open until the second pass
     - +4.4
     - 0
     - -12.9 (SS), -2.2 (FF)
     - 0
     - 0 (router)
     - -
     - -
   * - Release build 2, base
     - c651911, clean clone
     - make signoff: synthesis to GDS with both ECO passes and the trim, sign-off with --record: PASS; own checks pass
     - +20.9
     - 0
     - +9.4 (SS), +7.6 (FF)
     - 0
     - 0 (deck and router)
     - 81,924
     - 10,948 (sign-off)
   * - Release build 2, stepping B
     - c651911, clean clone
     - make signoff: both changes on the base, full route, GDS, sign-off with --record: PASS; XOR empty
     - +21.0
     - 0
     - +14.9 (SS), +8.3 (FF)
     - 0
     - 0 (deck and router)
     - 81,924
     - 10,948 (sign-off)
   * - Release 1.0, base and stepping B
     - 6c7b77d (sources of c651911), on the build of "Release build 2"
     - signoff run --release on each revision: SIGNOFF PASS (29 and 30 passed), lock and record pass
     - +20.9, +21.0
     - 0
     - +7.6, +8.3 (FF)
     - 0
     - 0 (deck and router)
     - 81,924
     - 10,948 (sign-off)
   * - Release 1.0, clock report
     - 86fc824's make clock-report, on the build of "Release build 2"
     - the project's clock report on both routed revisions: core_clk mean arrival 412.0 ps at SS, register-leaf spread 54.9 ps (stepping B 52.3), port registers 24.4 ps
     - +20.9
     - 0
     - +9.4 (SS), +8.0 (FF, both corners in one session)
     - -
     - -
     - -
     - -
   * - Release 1.0 rebuild
     - b01c3bc (the sources of release 1.0), clean clone
     - routed base before the ECO passes, sign-off's power check alone: 141.14 mW (152.56 mW over the bench's sustained window); tree figures equal to "Release build 2"
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
     - -
   * - SRAM clock gating, stage runs
     - 1af28ea, project's build
     - tree and global route with the SRAM clock gates: mean leaf arrival 427.0 and 449.5 ps at SS, register-leaf spread 66.5 and 74.7 ps
     - -13.6 (global route)
     - -26.5
     - +3.4 (FF, global route)
     - 0
     - -
     - -
     - -
   * - Release build 3, base
     - bbef8e9, clean clone
     - make signoff: synthesis to GDS with both ECO passes and the trim, sign-off with --record: PASS, power 107.27 mW; own checks pass
     - +17.8
     - 0
     - +13.2 (SS), +9.1 (FF)
     - 0
     - 0 (deck and router)
     - 79,596
     - 10,771 (sign-off)
   * - Release build 3, stepping B
     - bbef8e9, clean clone
     - make signoff: both changes on the base, full route, GDS, sign-off with --record: PASS, power 107.19 mW; XOR empty (17 layers, 19,584,508 shapes); make signoff exit 0 after 4 h 40 min
     - +17.2
     - 0
     - +12.7 (SS), +8.7 (FF)
     - 0
     - 0 (deck and router)
     - 79,596
     - 10,771 (sign-off)
   * - Release 1.1, base and stepping B
     - 5a95a72 and 3aaee4a (sources of bbef8e9), on the build of "Release build 3"
     - signoff run --release on each revision: SIGNOFF PASS (29 and 30 passed), lock and record pass
     - +17.8, +17.2
     - 0
     - +9.1, +8.7 (FF)
     - 0
     - 0 (deck and router)
     - 79,596
     - 10,771 (sign-off)
   * - Release 1.1, views
     - 3aaee4a, on the build of "Release build 3"
     - make views (two sessions at a time, beside stepping B's --release run): twelve views of each revision in 8 min 10 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - Release 1.1, window power
     - 3aaee4a, on the build of "Release build 3", with the limits' new window
     - sign-off's power check alone over the window: base 122.14 mW, stepping B 121.93 mW (whole run 107.27 and 107.19)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Tree for power
     - d265aa8 and df4b4f0's tree settings, on the synthesis and placement of "Release build 3" (placed again from the pin placement for the moved ports)
     - tree step alone: BUFx12f leaves 423.6 ps mean arrival, 76.8 ps spread; with the clock ports moved 393.6 ps and 74.2 ps; BUFx16f leaves 427.0 ps and 76.0 ps
     - +20.0
     - 0
     - +11.7 (SS), +9.4 (FF)
     - -
     - -
     - -
     - -

   * - First 1.2 build
     - 8ed308c
     - tree step, then stopped: setup on the gated rotator coefficients, a 75 ps leaf (record "Power over the sustained window")
     - -9.2
     - -19.9
     - +12.3 (SS), +8.9 (FF)
     - -
     - -
     - -
     - -

   * - Release 1.2, function checks
     - df4b4f0 (RTL of release 1.2)
     - sign-off's lock, design, bench, coverage and mutants: bench 15 of 15, lines 99.9%, branches 99.0%, mutants 96.7% (control 90%), survivors 10, 94 and 102
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Release build 4
     - df4b4f0, make signoff in a fresh clone with an empty build/, stopped after the tree and resumed in a second fresh clone
     - base's final GDS after both ECO passes and the trim; stopped as its sign-off began. Tree 439.9 ps mean arrival, 70.7 ps spread; global route 458.8 ps, 69.4 ps; power over the window 118.64 mW on the routed base before the ECO passes
     - -13.2 (global route), +17.0 (second ECO pass, estimated)
     - -19.3 (global route)
     - +9.3 (FF, global route), +12.0 (second ECO pass)
     - 0
     - 0 (router, base and both ECO routes)
     - -
     - -

   * - Release build 4, sign-off
     - df4b4f0's sources (resumed in a fresh clone of 0625db1 on the same build/)
     - base signed off: SIGNOFF PASS, 27 passed; 118.84 mW over the window, 104.33 mW over the whole run; own checks: IR rails and ties 3.20 / 3.37 mV against 2.9 (fail), isolation proof time-out (fail; passed with 1200 s); stepping B's route cut off by the machine's stop (record "Release build 4: the base signed off, two own checks missed")
     - +19.0
     - 0
     - +5.79 (FF)
     - 0
     - 0
     - 68,906 (synthesized)
     - 10,901

   * - Release build 5
     - fe6b79e, make signoff in a fresh clone with an empty build/
     - stopped during global route: at 22 steps pdngen dropped the outer M5 ties of the narrower channels; on its tree-stage database the rails and ties read 2.91 / 4.24 mV with that grid and 1.36 / 1.65 mV with 24 steps (run "Ties what-if, tree stage"; record "Release build 4: the base signed off, two own checks missed"). Tree: mean leaf arrival 442.1 ps, spread 64.8 ps at SS
     - +15.1 (tree stage)
     - 0
     - +9.0 (SS), -14.2 (FF, tree stage)
     - -
     - -
     - -
     - -

   * - Release build 6
     - 70175c9, make signoff in a fresh clone with an empty build/, resumed in fresh clones of 6fe7893, bd7cd71, 130218a and 0bedf0d
     - routed base with 24-step ties (IR rails and ties 1.56 / 1.77 mV, run "IR shares, routed base of release build 6"); first ECO pass stopped on EST-0104 after two SLVT swaps, mended in 6fe7893 and run again; first base sign-off at bd7cd71: SIGNOFF FAIL, clocks (9 register clock pins up to 77.0 ps at TT; setup +22.0 ps SS, hold +6.3 ps FF, 118.88 mW over the window, own checks passed); at 130218a slew mended, hold -7.1 ps at three spare scan inputs (stopped before sign-off); at 0bedf0d hold -9.59 ps at FF at seven spare scan inputs (own probe; trim view -12.6 ps), stopped before sign-off (record "Release build 6: the new ties through routing, and the first ECO pass")
     - -20.1 (global route), +20.7 (first ECO pass, estimated)
     - -30.2 (global route)
     - +10.2 (SS), +9.5 (FF, global route); +12.0 (first ECO pass)
     - 0
     - 0 (router, base)
     - -
     - -

   * - Release build 7
     - 2bf36f5, make signoff in a fresh clone with an empty build/, stopped after the first ECO pass and resumed in a fresh clone of 2bf36f5; resumed in fresh clones of a6722e3, 4559036 and 5381bea
     - both revisions to GDS with three ECO passes and the trim; resume checked by SHA-1 of every stage's results (record "Release build 7: both revisions from one clean build, with a third ECO pass")
     - +21.1 (second ECO pass, estimated), +14.8 (third pass, estimated)
     - 0
     - +12.0 (second pass, estimated), +12.0 (third pass, estimated)
     - 0
     - 0 (router, base and all three ECO routes)
     - 68,906 (synthesized)
     - -

   * - Release build 7, first base sign-off
     - 2bf36f5
     - SIGNOFF FAIL, slack: hold -16.9 ps at FF at 13 spare flops' scan inputs behind the ECO passes' clock copies (-0.3 ps at TT); every other check passed, 119 mW over the window; stepping B built on it failed the same way (-15.4 ps)
     - +22.0
     - 0
     - -16.9 (FF)
     - 0
     - 0
     - 68,906 (synthesized)
     - -

   * - ECO view test
     - 2bf36f5's build, own probe
     - the second ECO pass's view read +30.1 ps at spare_g020_flop_0/SI at FF, the routed layout -16.8 ps: the copies' estimated input net read 18.2 ps where routed reads 64.8 ps, the capture clock about 45 ps early
     - -
     - -
     - +30.1 / -16.8 (FF, one endpoint)
     - -
     - -
     - -
     - -

   * - Release build 7, second base sign-off
     - a6722e3 (third ECO pass)
     - SIGNOFF PASS, 27 passed; hold at FF +3.06 ps at u_mask.merged[123]/SI, under the review's +5 ps; 119.07 mW over the window
     - +17.0
     - 0
     - +3.06 (FF)
     - 0
     - 0
     - 68,906 (synthesized)
     - 10,965

   * - SPEF corner test
     - a6722e3's final base, own probe
     - u_mask.merged[123]/SI at FF: +15.28 ps with the SPEF read once in a session of two corners, +3.0571 ps with it read for each corner (sign-off's figure)
     - -
     - -
     - +15.28 / +3.06 (FF, one endpoint)
     - -
     - -
     - -
     - -

   * - Release build 7, base sign-off at 4559036
     - 4559036 (trim reads the SPEF per corner)
     - SIGNOFF PASS, 27 passed; 119.07 mW over the window; own checks passed; clock: mean arrival 390.9 ps, spread 87.7 ps, port registers 47.0 ps at SS
     - +17.0
     - 0
     - +12.8 (SS), +17.2 (TT), +8.2 (FF)
     - 0
     - 0
     - 68,906 (synthesized)
     - 10,965

   * - Release build 7, stepping B sign-off at 4559036
     - 4559036
     - SIGNOFF FAIL, slack: hold -15.2 ps at FF from request_addr[2] through change 2's spare AO22 into the STATUS read data; three AXI request paths into the noise mask +2.9 to +4.9 ps; XOR empty; spare gates 1 and 9; 118.86 mW over the window
     - +21.8
     - 0
     - -15.2 (FF)
     - 0
     - 0
     - 68,636 (synthesized)
     - 10,965

   * - Release build 7, base sign-off
     - 5381bea (trim aims at 12 ps at FF)
     - SIGNOFF PASS, 27 passed; 119.06 mW over the window; own checks passed
     - +17.0
     - 0
     - +12.8 (SS), +18.7 (TT), +9.0 (FF)
     - 0
     - 0
     - 68,906 (synthesized)
     - 10,965

   * - Release build 7, stepping B sign-off
     - 5381bea (change 2 through three spare buffers)
     - SIGNOFF PASS, 28 passed; hold +5.1 ps at FF (u_mask.request_data[28], +21.0 on the base), change 2's path +34.4 ps; 118.85 mW over the window; XOR empty; spare gates 1 and 12
     - +19.1
     - 0
     - +12.6 (SS), +19.3 (TT), +5.1 (FF)
     - 0
     - 0
     - 68,636    (synthesized)
     - 10,965

   * - Release build 7, whole-run power
     - 5381bea's final layouts, sign-off's power check alone with release 1.1's whole-run limits
     - base 104.47    mW, stepping B 104.38    mW over the whole workload run
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Release 1.2, base
     - b0cc459, signoff run --release from the project's home on release build 7's layout
     - SIGNOFF PASS, 29 passed (lock and record passed; record 19 of 19)
     - +17.0
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 68,906 (synthesized)
     - 10,965

   * - Release 1.2, stepping B
     - b0cc459, signoff run --release from the project's home on release build 7's layout
     - SIGNOFF PASS, 30 passed (lock, frozen and record passed)
     - +19.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 68,636 (synthesized)
     - 10,965

   * - Release 1.2, views
     - b0cc459, make views on release build 7's layouts
     - twelve views of each revision (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists with and without physical cells, SDC of each mode) in 3 min 49 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Unit checks, gap mend
     - c05477a, own unit benches of the previous reader and the noise mask in a scratch folder (not committed)
     - reader 200 seeds and mask 80 seeds pass with random gaps, cut-short A-scans and first beats at every wheel phase; release 1.2's RTL fails them; found the write stream's loss after a burst cut short after an upper beat (design review M1) (record "Release build 8: the gap and AXI reset mend, laid out again")
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Bench, gap mend
     - c05477a's RTL with the bench of 54a3e90 (signoff run --only lock,design,bench), and release 1.2's RTL; make stepb-bench at 1bab2b3
     - 16 of 16 bench items pass, 123 log entries after gaps and 1,156 AXI resets without a fault; on release 1.2's RTL test=gaps_resets fails (194 gap and 452 reset errors); both stepping-B copies pass (16 of 16)
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Formal, gap mend
     - 471fe3d to cac36f1, make formal and trial variants of the register window proof in scratch folders
     - register window proof with start_next free: time-out at 1,200 s, and at 3,000 s with the access limit alone or with the start limit as well; with start_next held low it passes in about a minute; start limit (k-induction), access time, survivor 4's proof pass; planted faults queue_unlimited (step 5), starts_unlimited (step 29), tag_unclosed (step 3) fail
     - -
     - -
     - -
     - -
     - -
     - -
     - -

   * - Release build 8
     - c05477a, make signoff in a fresh clone with an empty build/, stopped when the base's layout was complete, resumed in fresh clones of 471fe3d and fcbe97e
     - base to GDS with four ECO passes and the trim, stepping B on it (record "Release build 8: the gap and AXI reset mend, laid out again")
     - +7.96 (third pass, routed), +11.5 (fourth pass, routed)
     - 0
     - +12.0 (third and fourth pass, estimated)
     - 0
     - 0 (router, base and all four ECO routes)
     - 69,687 (synthesized)
     - -

   * - Release build 8, first base sign-off
     - 471fe3d (three ECO passes and the trim)
     - SIGNOFF FAIL, clocks: spare_g025_flop_1/CLK 96.8 ps at TT (limit 60) on an upper net of the register tree; setup +0.8 ps; every other check passed, 118.69 mW over the window
     - +0.8
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 69,687 (synthesized)
     - 10,927

   * - Release build 8, base sign-off
     - fcbe97e (fourth ECO pass, setup swaps in the trim)
     - SIGNOFF PASS, 27 passed; 118.69 mW over the window; own checks passed but make formal (gate20 time-out, jobserver)
     - +21.1
     - 0
     - +28.8 (SS), +18.5 (TT), +10.6 (FF)
     - 0
     - 0
     - 69,687 (synthesized)
     - 10,930

   * - Release build 8, stepping B sign-off
     - fcbe97e
     - SIGNOFF PASS, 28 passed; 118.49 mW over the window; XOR empty (19,620,226 shapes); spare gates 1 and 12
     - +21.1
     - 0
     - +10.4 (FF)
     - -
     - 0 (router)
     - -
     - -
