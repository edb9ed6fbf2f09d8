Design review
=============

The plan of Stockerau-AVG was reviewed before design work against the
requirements, by working concrete cases through it. Each row gives a failing
case that was shown, its severity, the change made to the plan, and the test
or run that covers it. Bench runs are named by their ``+test`` argument.
Later findings on the plan are added as further rows. Rows G1 to G4 come
from the review of the SRAM clock gating, which changed the clocking of
the plan, and rows P1 to P4 from the review of release 1.2's power work
(the register leaves of the core tree, the clock ports, the register clock
gates and the averager's operand copy), and rows C1 to C8 from the review
of the first ECO pass's leaf clock-net split as release builds 5 and 6 make it
(threshold 55 ps at SS, the copy taking the half of the sinks nearest the
slowest one), and rows M1 to M6 from the review of the correlation and
floor reads that keep an A-scan open across input gaps and of the AXI
reset's first-edge clear.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the 1,040-cycle spacing the turnaround and averager read the
       context of the next A-scan. With N = 2 (a1, a2) followed by b1, the
       phase of a2 is cleared and b1 is not, and N and the shifts at replay
       belong to the wrong A-scan. A spacing of 1,043 or more hides it.
     - high
     - Every A-scan carries its own context: formed at the first beat, queued
       until cycle 1,030, carried through the turnaround pipeline and taken
       by the rotator and averager at the replay start.
     - ``test=spacing`` (1,040 to 1,043 across position changes and an
       enable write), ``test=workload``, and on stepping B's patched RTL
       ``test=stepping_b`` (a1, a2, b1 at exactly 1,040 cycles, then
       N = 16 and single repeats, each position's phase chain checked in
       the log) with ``test=spacing`` (``make stepb-bench``); both pass
       in stepping B's sign-off bench (all 12 runs pass) in the run
       "Release build 2, stepping B" of release 1.0
   * - R2
     - Floor word 0 is fetched when a burst ends; a floor write to bins 0 to
       7 during a long gap leaves the next A-scan with the old floors.
     - medium
     - While the input is idle, floor word 0 is read again in every free
       stream slot. The interface document states when a floor write
       applies.
     - ``test=axi`` (floor word 0 rewritten in a gap, then a burst checked
       against the model)
   * - R3
     - An asynchronous core reset reached flops of both domains; the flops
       that raise a request and those that answer SLVERR could resolve
       differently, and BVALID never rose.
     - medium
     - Both resets pass a two-stage synchronizer on their own clock. The AXI
       side sees the core reset only through a ``clk`` register.
     - ``test=core_reset`` (core reset in each cycle of a write and of a
       read)
   * - R4
     - A floor write is a read-modify-write; a core reset after the write
       enable is registered still writes the macro, and a presented
       response must not change.
     - medium
     - The response follows the acknowledge captured on ``axi_clk``, a
       presented response is held, and the interface document states that a
       floor write in flight may land.
     - ``test=core_reset`` (core reset in each cycle of a floor write, with
       BREADY held low)
   * - R5
     - With N = 4 and the last repeat 10 cycles early, keeping the schedule
       dropped that A-scan and its mark, so the next position's repeats were
       added to this one.
     - medium
     - Every accepted first beat starts an A-scan and every last-repeat mark
       closes its position, so each position gives one burst at the fixed
       offset.
     - ``test=framing``
   * - R6
     - A core reset while the turnaround's clock gate was closed left the
       running phase unchanged, and the first log entry showed the old
       phase.
     - medium
     - The synchronized reset and every clear term open the clock gates.
     - ``test=core_reset`` (reset at several points of the schedule, log and
       phase checked), four-state simulation after reset
   * - R7
     - Power ties at a uniform 60 um pitch missed six of seven channels and
       ten of fourteen macros, whose only supply pins are M4 stripes.
     - medium
     - Ties placed by query: one in every channel, M5 straps over every
       macro joined to its M4 pins and stacked to M8, the IR pitch used only
       in the band.
     - flow supply check in CI, sign-off ``grid`` and ``macros`` (both
       pass in the run "First full sign-off")
   * - R8
     - VDD and VSS alternating on one 50 um bump grid gave about 3.9% drop on
       average and 7% over the macro row, before rails and vias.
     - medium
     - Each rail is fed on its own 50 um grid. The 2% is split into mesh and
       bumps, via stacks, and rails, and the M8 and M9 straps under the pads
       are widened for the first share.
     - sign-off ``ir`` with the bump feed points (1.31% in the run "First
       full sign-off"), and the project's IR share breakdown (run "Static IR
       drop by share of the budget")
   * - R9
     - The size budget had no SRAM input hold buffers, about 3,700 to 5,600
       cells at FF with the SRAMs clocked at the register leaves.
     - medium
     - The SRAM clock pins are tapped about 50 ps ahead of the leaves, a
       hold-buffer line is in the size table, and ``LANES`` is chosen with
       it.
     - hold slack at FF and buffer count after clock-tree synthesis (run
       "Clock trees and repair after the tree": SRAM clocks 20 to 52 ps
       ahead of the mean leaf, 74 hold buffers at SRAM pins)
   * - R10
     - The reason given for double-buffering cosine and sine was wrong; at
       1,040 spacing the turnaround of A-scan n+1 ends after the last
       rotated bin of A-scan n.
     - low
     - The rotator takes each new pair at the replay start.
     - the R1 runs
   * - S1
     - ``s_axi_aclk`` can arrive at the block 60 ps after ``clk``; data
       launched on the shared edge then reaches ``axi_clk`` registers before
       their clock at the fast corner, and a read returns mixed data.
       Balancing the trees inside the block does not help.
     - medium
     - The integration notes limit the arrival skew between the two clock
       ports, and sign-off adds that skew as setup and hold uncertainty on
       every path between the clocks.
     - sign-off ``timing`` with the inter-clock uncertainty
   * - S2
     - An early first-beat mark overwrote the previous A-scan's context
       before the turnaround copied it, so a position lost its burst or gave
       two. Starts at 0, 500 and 1,000 left three replays pending with one
       context per stage.
     - medium
     - Contexts wait in a queue of four until cycle 1,030 and the
       turnaround is fully pipelined. A start that finds the queue full is
       merged into the newest A-scan and sets QUEUE_OVERFLOW.
     - ``test=framing`` (starts at 0, 500 and 1,000 with mixed marks, and a
       queue overflow)
   * - S3
     - With the core reset active at 1 ns, an ARREADY register on
       ``axi_clk`` falls only after the edge at 2 ns, so a read is accepted
       into a core already in reset.
     - medium
     - The reset request reaches the AXI side first, and the core logic
       enters reset four cycles later, after the ready signals are low. The
       minimum reset length includes this delay.
     - ``test=core_reset`` (core reset asserted in each cycle of an access)
   * - G1
     - SRAM clock gating, as first written in the plan, gave the macro's
       clock energy as 1.345 pJ on each rising edge. With the access shares
       of the plan that saves 13.9 to 15.2 mW, and even no macro clock at
       all leaves 122.4 mW, over the 120 mW goal.
     - high
     - The Liberty view charges 1.345 pJ on the rising and again on the
       falling edge, 2.69 mW a macro at 1.0 GHz, and the plan now says so.
       The saving is taken from the access shares measured in the workload
       (3.07 of 14 macros clocked in an average cycle), about 29 mW.
     - ``make sram-activity`` (run "SRAM clock gating, RTL"); sign-off
       ``power`` on the routed base, 107.27 mW (run "Release build 3")
   * - G2
     - The branch padding after the tree pads every clock gate up to the
       latest branch. An SRAM gate padded by its sink arrival would clock
       its macro about 17 ps behind the register leaves at FF, and every
       macro input would miss hold by about 35 ps.
     - medium
     - No change. The padding measures a branch by the mean arrival of its
       register clock pins, and an SRAM gate drives no register, so it is
       never padded. The gates are tapped before the padding, which
       delays either the branch that a gate hangs from or only the
       registers, so the lead is kept or widened.
     - the tree step's log (54 branches, 95 padding buffers, the SRAM
       clocks 89 ps ahead of to 10 ps behind the mean leaf at FF), sign-off
       ``slack`` (hold +9.1 ps at FF, run "Release build 3")
   * - G3
     - The 50 ps lead of the SRAM clocks is taken against the mean register
       leaf, so a register on an early leaf launches with about 30 ps of
       lead, and a macro input with a short path misses its 50 ps hold at
       FF.
     - low
     - No change to the lead. Hold repair after the tree and in the ECO
       passes buffers those inputs, and the plan counts SRAM input hold
       buffers in its size table.
     - sign-off ``slack`` (hold at FF in both modes, +9.1 ps in run
       "Release build 3")
   * - G4
     - The 14 gates' clock pins hang on upper tree nets, and the macro
       clock pins are driven by the gates. The leaf-net split of the first
       ECO pass looks at register clock pins only.
     - low
     - No change. Sign-off's ``electrical`` check reads the slew at every
       pin, these included, against the cells' limits at each corner, and
       its ``clocks`` check reads the tree's clock pins at TT against
       60 ps. The first ECO pass split one upper tree net, whose three
       furthest loads saw up to 246 ps, as it does any clock net over the
       cells' limit.
     - sign-off ``clocks`` (50.8 ps at TT, 0 of 8,414 clock pins over) and
       ``electrical``, run "Release build 3"
   * - P1
     - The power section still judged the whole run, and gave no budget for
       the changes. Recomputed from the Liberty views, the leaf change
       saves at most 1.85 mW and the register gates about 1.1 mW, which
       leaves the base near 119.2 mW with under 1 mW of margin before the
       hold buffers that the new branches need.
     - medium
     - The power section states the window as the rule and gives release
       1.1's and 1.2's figures by group, each from sign-off. The operand
       copy's share, which the recomputation left out, is measured there.
     - sign-off ``power`` over the window on both revisions of release
       1.2: run "Release build 7, base sign-off" (119.06 mW) and "Release
       build 7, stepping B sign-off" (118.85    mW); earlier the base in
       run "Release build 4" (118.84 mW)
   * - P2
     - A gated register and a free one share only the root of the tree, so
       at FF about 21 ps of OCV falls on each path between them. A scan
       hop from a free flop to a gated one, or one of about 425 direct
       paths into the new gated registers, then misses hold, and the SRAM
       data pins driven by the replay words and the floor merge lose part
       of their 50 ps hold lead.
     - medium
     - No change to the tree. Hold repair after the tree, at global route
       and in both ECO passes buffers these paths, and sign-off times hold
       at every corner in both modes, the SRAM pins included. The cost is
       counted in cells and power.
     - the tree step's repair (5,458 cells added, against 3,670 in release
       1.1) and sign-off ``slack`` and ``power`` (run "Release build 4")
   * - P3
     - With BUFx12f leaves the leaf delay grows faster with load, which
       widens the register-leaf spread (74.2 ps at the tree step, against
       the 60 ps aim), and the insertion aim of 400 ps was met by only
       6.4 ps before the new gated branches were counted.
     - low
     - Leaves whose loads see over 45 ps of slew at SS after the tree go
       back to BUFx24 in SLVT (12 in the release build). The plan gives
       both aims with the figures measured on the routed layout, and a
       miss stands in the list of open items.
     - project clock report and sign-off ``clocks`` (run "Release build 4")
   * - P4
     - The rule that every gate enable is a register output or one level
       of logic does not hold for the SRAM gates (the accumulators' chip
       enables are about three levels deep) and is not what limits them.
     - low
     - The plan gives the enable's budget instead: about 670 ps at SS for
       logic and wire after the gate's early clock, its setup and the
       launching register's clock-to-output.
     - sign-off ``slack`` (the enables are timed at the gates' enable
       pins at every corner)
   * - C1
     - The split reads slew once, before legalization, routing and the
       second pass's buffer moves, and only at register and gate pins of
       nets driven by a buffer. A copy adds a pin and wire to the net
       above, and the SRAM clock pins behind the gates are not read.
     - high
     - No change to the split. Sign-off's ``clocks`` check reads every
       register and gate clock pin of the final layout at TT against
       60 ps, and ``electrical`` reads every pin, the SRAM clock pins
       included, against the cells' limits at every corner in both modes.
     - sign-off ``clocks`` and ``electrical`` (run "Release build 7, base
       sign-off": register clock pins 50.0 ps at most at TT, 0 pins over
       any limit)
   * - C2
     - One far sink (a spare flop 75 um from eight flops near the driver)
       takes about three of the near flops with it, and the copy, placed
       at their centre, still leaves the far flop on a long wire.
     - medium
     - Confirmed by release build 6: the first pass's split of
       ``clknet_leaf_62_clk_regs`` left seven rotator flops 55 to 64 um
       from their driver, and sign-off's ``clocks`` failed with 9 pins up
       to 77.0 ps at TT. The first pass's split is not changed (that would
       run both passes again); since 130218a and 0bedf0d the second pass
       parts the sinks of every register leaf net still over 55 ps at SS
       on the routed parasitics into two clusters by location and gives
       the cluster of the slowest sink a copy at its centroid, ahead of
       its hold repair.
     - sign-off ``clocks`` (release build 6, first base sign-off: failed);
       own probe of the clock pins at TT on the layout with the new
       split (every register leaf net at 47.9 ps or less); sign-off
       ``clocks`` on the layout with the new split (run "Release build 7,
       base sign-off": 50.0 ps at most, passed)
   * - C3
     - Each half's arrival moves (less load, the copy's extra branch), so
       scan hops and functional paths across the halves lose hold margin,
       and the second pass repairs hold before it moves channel clock
       buffers.
     - high
     - No change to the order. Sign-off times hold at SS, TT and FF in both
       modes on the final layout; the review's aim of +5 ps at FF stands,
       and the scan shift simulation runs on the final netlist.
     - sign-off ``slack`` (hold at FF, both modes) and ``make
       scan-shift-sim``. Confirmed for the second pass's copies at
       0bedf0d (own probe at FF: -9.59 to -3.93 ps at seven spare flops'
       scan inputs behind them, estimated at +12 ps or more) and at
       2bf36f5 (run "Release build 7, first base sign-off": -16.9 ps at FF
       at 13 endpoints; run "ECO view test": the estimated input net of
       the copies read the capture clock about 45 ps early). Since a6722e3
       a third ECO pass repairs hold on the routed parasitics, and since
       4559036 the trim reads them for each corner (and aims at 12 ps
       since 5381bea): run "Release build 7, base sign-off" reads hold
       +9.0 ps at FF in both modes, and the scan shift simulation passes
       on that layout
   * - C4
     - When the slowest sink is a clock gate, the gate and its whole
       gated branch move to the copy, against the free registers.
     - medium
     - No change. The gate's enable and its branch are timed by sign-off
       at every corner, and the branch's arrival shows in the clock
       report's spread.
     - sign-off ``slack`` and ``clocks`` (run "Release build 7, base
       sign-off"), ``make clock-report`` on that layout (spread 87.7 ps at
       SS)
   * - C5
     - Sinks in two channels beside one SRAM lie close by Manhattan
       distance, so their centre can fall on the macro or its halo, and
       the legalizer, with every other cell locked, then puts the copy far
       away.
     - medium
     - No change in release builds 5 and 6. The legalized place of each copy is
       printed (FLW 974 names the net and its loads) and its slew is
       judged by sign-off.
     - sign-off ``clocks`` and ``placement`` (run "Release build 7, base
       sign-off", passed)
   * - C6
     - Stepping B is metal-only, so a spare flop keeps the clock arrival
       that the split gave it.
     - low
     - No change. The split runs only in the base's first ECO pass;
       stepping B's script adds, removes and moves no cell, and its hold
       is judged by its own sign-off.
     - stepping B's ``frozen``, ``slack`` and XOR (run "Release build 7,
       stepping B sign-off": no cell added, removed, resized or moved; hold +5.1 ps at FF)
   * - C7
     - A split of a net that carries port registers moves part of a port
       bus's clock against the rest.
     - low
     - No change. Sign-off judges the port budgets and the port registers'
       skew (50 ps) on the final layout.
     - sign-off ``sdc`` (the port budgets) and ``clocks`` (the port
       registers' arrivals) (run "Release build 7, base sign-off": port
       registers within 47.0 ps of the mean at SS, passed)
   * - C8
     - Odd counts, equal distances and repeated splits are not defined.
     - low
     - The copy takes the lower half (floor of N/2) of the sinks ordered by
       distance, and equal distances keep their order by slew (Tcl's
       ``lsort`` is stable); each net is split once in the pass. Routing
       and placement repeat exactly at a fixed thread count.
     - the script (``flow/scripts/eco_repair.tcl``)
   * - M1
     - A burst cut short right after an upper beat, with a first beat 0 or 1
       cycles later, loses that word in the write stream's one-word buffer,
       and a lone lower beat is never written; the next A-scan correlates
       those bins with data of an older A-scan, also beyond beat 3.
     - medium
     - No change to the design, since it is a framing error. Framing errors
       gives the rule for beats ``2v`` and ``2v + 1`` in place of the one
       for beats 0 to 3.
     - the specification's rule; such bins are undefined and not checked
   * - M2
     - The plan's one-word buffer per macro cannot refill a replay in time
       at two of the four wheel phases.
     - high (plan only)
     - The design takes an even beat straight from the macro when its word
       arrives in that cycle; the plan now says so.
     - every bench run with a replay, at the phases its starts take
       (``test=spacing``, ``test=random``)
   * - M3
     - A merged first beat forces a floor read and takes the stream's slot,
       and consecutive first beats hold register accesses off.
     - medium (plan only)
     - Only a first beat that starts an A-scan forces the read, as in the
       design; the plan states it and the longest wait, 5 cycles.
     - ``test=framing``, ``test=random`` (merged starts)
   * - M4
     - The plan gives neither the cycle of the forced floor read nor when
       its word is used, and two readings fail in normal operation.
     - medium (plan only)
     - The plan states that the read is made in the cycle in which the
       first beat is on the input port; the compare's cycle stands in
       Schedule and latency.
     - the bench's gap runs in their second form, floors 0xFFFF
       (``test=gaps_resets``), and ``test=workload``
   * - M5
     - ``s_axi_aresetn`` is asynchronous, but its raw value clears the
       slave's registers as a timed input; asserted inside their setup
       window, BVALID can be unsettled for one edge.
     - medium
     - The interface asks for the AXI input timing for the first-edge
       clear, the specification states what happens otherwise, and the
       crossing is listed with that reason.
     - the reset sweep of ``test=gaps_resets``; sign-off ``crossings``
       takes the listed scheme as stated and does not prove it
   * - M6
     - The reason given for the AXI reset's minimum length no longer
       matches the first-edge clear.
     - low
     - Restated: 2 synchronizer stages, so that the synchronized reset
       follows the raw clear, and 2 cycles of margin.
     - ``test=axi_reset``, ``test=resets``
