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
