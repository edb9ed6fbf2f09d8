Stockerau-AVG integration notes
===============================

Stockerau-AVG is delivered as a hard block of 338.58 x 169.29 um, built flat
in ASAP7 with its 14 SRAM macros in one row along the south edge. The chip
carries two copies, one for each spectrometer camera. Two revisions ship:
stepping A, the base, and stepping B, which differs from A in metal only.
The ports and registers are specified in the interface document
(Stockerau-AVG interface), and the function in the specification
(Stockerau-AVG specification).

Views
-----

The views are built from a revision's final layout by ``make views``. It
writes stepping A into ``build/views/A/`` and, once the stepping B layout
exists, stepping B into ``build/views/B/``. Each view is written in an
OpenROAD session of its own, and the sessions run side by side. On the
final layouts of release 1.0 (run "Release 1.0, views") both revisions
took 4 min 47 s with two sessions at a time, and no session needed more
than 1.4 GB. Those of release 1.1 (run "Release 1.1, views") took 8 min
10 s beside a sign-off run. The views are build products and are not kept
in the repository.

======================  ==========================================================
Make variable           Meaning and default
======================  ==========================================================
``VIEWS_RESULTS``       final results of stepping A,
                        ``build/flow/results/asap7/stockerau_avg/eco``
``VIEWS_OUT``           views of stepping A, ``build/views/A``
``STEPPING_B_RESULTS``  final results of stepping B,
                        ``build/flow/results/asap7/stockerau_avg/stepb``
``VIEWS_JOBS``          sessions at a time, ``NUM_CORES``
======================  ==========================================================

``make views-revision VIEWS_RESULTS=folder VIEWS_OUT=folder`` builds the
views of one revision from any final results folder.

=================================  =====================================================
File                               Contents
=================================  =====================================================
``stockerau_avg.gds``              the final GDS, as streamed by the flow
``stockerau_avg.lef``              abstract with the signal pins, the VDD and VSS
                                   straps on M9, and M1 to M9 obstructed over the
                                   whole block
``stockerau_avg_SS.lib``,          timing models of the ``func`` mode at the SS, TT
``_TT.lib``, ``_FF.lib``           and FF corners
``stockerau_avg.v``                netlist of the final layout without taps, fillers
                                   and decaps
``stockerau_avg_physical.v``       netlist with taps, fillers, decaps and the supply
                                   connections of every cell
``stockerau_avg_SS.spef``,         parasitics of the final layout, one file for each
``_TT.spef``, ``_FF.spef``         corner
``stockerau_avg_func.sdc``,        constraints of each mode as read on the final
``stockerau_avg_shift.sdc``        layout, times in ps and loads in fF
``work/``                          session logs and the constraints of the timing
                                   models
=================================  =====================================================

The timing models are written by OpenSTA's ``write_timing_model``, one
corner in each session, because with several corners loaded a fast model
takes the slow corner's clock-to-output. Each corner reads the kit's
standard-cell Liberty of that corner in all three threshold flavours (SS at
0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C). The SRAM
macros have a typical view only, which is used at every corner, so the
figures that rest on it are estimates. The models are written from the ``func`` constraints with every
``set_driving_cell`` removed at build time, because ``write_timing_model``
counts an input's driving cell into every arc, that of the clock ports
included. They cover the ``func`` mode only, with ``scan_en`` and
``scan_mode`` at 0. The models carry the insertion delay of each clock tree
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and
``s_axi_aclk``) but no derate, so the chip applies its 5% OCV derates to
them. Paths inside the block between the two clocks are not in the models.

The kit has one set of extraction rules and no corner variants. Each
corner's SPEF is therefore the same extraction, made once with those rules
and the platform's via resistances and copied under the three names. The
flow's final report and sign-off extract the same way.

Each mode's SDC is read on the final layout at the SS corner with its
parasitics, and written back by OpenSTA. Its port delays then count from
the clock pin of the register nearest the mean clock arrival, as in
sign-off, and the file reads without the sign-off helpers that the source
constraints use. These files serve timing of the block itself, with its
netlist and SPEF.

Pins
----

The pin places below are those of the final layout (run "Final sign-off").
The exact rectangles are in the LEF.

=====  =====  ======================  ===================================================
Edge   Layer  Span (um)               Pins
=====  =====  ======================  ===================================================
West   M4     y = 88.2 to 104.3       ``in_valid``, ``in_first``, ``in_last_repeat``,
                                      ``in_data[63:0]`` (67 pins)
East   M4     y = 88.2 to 137.9       ``out_valid``, ``out_data[95:0]`` (97 pins)
North  M5     x = 19.0 to 337.7       ``s_axi_*``, ``clk``, ``rst_n``, ``scan_*``
                                      (136 pins)
South  none                           macro row
=====  =====  ======================  ===================================================

The port budgets below are the outside delays of the block's constraints.
Each counts from the mean clock arrival at the block's registers, so the
chip's registers on these paths are expected to be clocked in step with
that mean.

=====================================  =========  ===========  ============
Ports                                  Clock      Input delay  Output delay
=====================================  =========  ===========  ============
``in_*``                               core_clk   0 to 400 ps
``out_*``                              core_clk                0 to 550 ps
``s_axi_*`` except ``s_axi_aclk``      axi_clk    0 to 1.0 ns  0 to 1.0 ns
``rst_n``, ``scan_en``, ``scan_mode``  core_clk   0 to 500 ps
and ``scan_in``
``scan_out``                           core_clk                0 to 500 ps
=====================================  =========  ===========  ============

The input budget is short because the transform partition is adjacent, and
the output budget is longer because the volume writer is across the die.
Sign-off drove every input with a ``BUFx2_ASAP7_75t_R`` and loaded
``out_*`` with 10 fF and the other outputs with 4 fF. A weaker driver or a
larger load must be timed at the chip with the timing models.

Clocks
------

==============  ===========  =======  ==================================================
Port            SDC clock    Period   Requirement
==============  ===========  =======  ==================================================
``clk``         core_clk     1.0 ns   from the chip's core clock tree
``s_axi_aclk``  axi_clk      2.0 ns   ``clk`` divided by two outside the block, rising
                                      edges coincident with every other ``clk`` edge
==============  ===========  =======  ==================================================

The block times the paths between the two clocks as synchronous, with no
synchronizer. The rising edges of ``clk`` and ``s_axi_aclk`` must therefore
arrive at the block's ports within 20 ps of each other, at every corner and
in both modes. Sign-off adds these 20 ps as setup and hold uncertainty on
every path between the two clocks, on top of the 30 ps (setup) and 8 ps
(hold) of the specification. The timing models do not contain these paths,
so a chip run with the models does not check the limit, and the chip's clock
tree must hold it. The two clock pins stand 16 um apart at the middle of
the north edge (``clk`` at x = 177.2 um, ``s_axi_aclk`` at x = 161.3 um,
from release 1.2 on; in releases 1.0 and 1.1 they were at 331.6 and
46.5 um).

In scan shift both clock ports carry the 100 MHz shift clock in phase.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous and active low, and each is
synchronized inside the block on its own clock. Both clocks must run while
either reset is asserted. Either reset may be applied alone, and the outcome
of each is given in the interface document.

=================  ==========================
Reset              Minimum length
=================  ==========================
``rst_n``          8 cycles of ``clk``
``s_axi_aresetn``  4 cycles of ``s_axi_aclk``
=================  ==========================

The reasons for these lengths are given in the specification (Clocks and
resets). The core leaves reset on the third ``clk`` edge after ``rst_n``
rises and accepts input beats from the fourth.

Output latency
--------------

The output follows the input at a fixed offset. The first averaged beat of
a position is on ``out_data`` exactly D = 1,086 cycles of ``clk`` after the
first beat of the position's last repeat was on the input port, and the
other 1,023 beats of the burst follow on consecutive cycles. The offset is
the same for every bin, every position and every repeat count, so the chip's
scan controller maps the outputs to galvo positions by counting cycles.

The scan controller counts from the cycle in which ``in_valid`` and
``in_first`` are high for the last repeat of a position. That is the A-scan
that carries ``in_last_repeat``, or the 16th repeat if no mark came before it.
A framing error does not move the offset, and each position still gives one
burst at D, which an early start can cut short (specification, Framing
errors). There are two exceptions. A start 9 cycles or less after that of the
last repeat leaves the burst with no beats. After a queue overflow the
last-repeat mark of a merged start is ORed into the newest queued A-scan, so
that burst comes D after the newest A-scan's first beat, not D after the
marked first beat that the scan controller counts from. The schedule behind D
is given in the specification (Schedule and latency).

Supply
------

Signals use M2 to M7. The supply mesh is on M8 (horizontal) and M9
(vertical), and the chip connects to the M9 straps only. The static IR-drop
analysis assumes that the chip feeds the block from micro-bumps of 16 um on
a 50 um grid for each rail, with each bump taken as feed points on the M9
straps of its rail under the pad. Rows of VDD and VSS bumps alternate 25 um
apart, so bumps of the two rails stand 25.3 um apart centre to centre, and
every pad is at least 8 um inside the block's edges:

=====  ================================  ======  ======  =====
Rail   Bump centres (um, block origin)   i       j       Bumps
=====  ================================  ======  ======  =====
VDD    (17.504 + 50i, 22.145 + 50j)      0 to 6  0 to 2  21
VSS    (21.075 + 50i, 47.145 + 50j)      0 to 6  0 to 2  21
=====  ================================  ======  ======  =====

The chip must provide this bump pattern over the block, or an equivalent
feed, for the block's 2% drop limit to hold. Any drop in the chip's own
grid comes on top and must be budgeted at the chip level.

Power
-----

Sign-off's power on the testbench's sustained workload (A-scans every 1,040
cycles, 1 to 4 repeats a position) at the typical corner, with the
specification's SRAM allowance of 81.0 mW included. From release 1.2 the
limit applies over the window of sustained input (16,525 to 27,999 ns of
the run); earlier releases were judged over the whole run, which begins
with about 16.5 us of idle reset and configuration:

==========  ===========  ==============  ==============  ==============================
Revision    Release      Window (mW)     Whole run (mW)  Run
==========  ===========  ==============  ==============  ==============================
A           1.0          152.56          141.24          "Release 1.0 rebuild" (window,
                                                         before the ECO passes),
                                                         "Release build 2"
B           1.0          not measured    141.17          "Release build 2"
A           1.1          122.14          107.27          "Release 1.1, window power",
                                                         "Release build 3"
B           1.1          121.93          107.19          "Release 1.1, window power",
                                                         "Release build 3"
A           1.2          119.06          104.47          "Release build 7, base sign-off",
                                                         "Release build 7, whole-run
                                                         power"
B           1.2          118.85          104.38          "Release build 7, stepping B
                                                         sign-off", "Release build 7,
                                                         whole-run power"
A           1.3          118.69          not measured    "Release build 8, base
                                                         sign-off"
==========  ===========  ==============  ==============  ==============================

From release 1.1 every SRAM is clocked through a clock gate in its wrapper,
only in the cycles in which it is accessed, and in every cycle of scan
shift (``scan_en`` high). The macros' clock energy, which their typical-only
Liberty view charges on every edge, is most of the difference, so the
figures are estimates: with the chip's SRAM views, the clock energy of an
idle cycle, and so the saving, may be smaller. An idle block (no input
beats) still reads the floor table in one cycle of four, so it does not fall
to leakage alone. Scan shift clocks
every macro in every cycle, as in release 1.0. From release 1.2 the
datapath registers that hold, and the operand copy of the averager's 1/N
products, are clock gated as well (specification, Clock trees), and scan
shift opens those gates too.

Scan
----

The block has ten scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and the chains and their lengths are given in the
specification (Scan). The scan flop has only an inverted output, so
``scan_out[k]`` is ``scan_in[k]`` delayed by the chain's length in shift
cycles, inverted when that length is odd. The ``axi_clk`` flops stand at
the end of one chain behind a lockup latch. The reset synchronizers are not
on the chains, and ``scan_mode`` bypasses them.

==========  =============  ===========  ========================================
Phase       ``scan_mode``  ``scan_en``  Clocks
==========  =============  ===========  ========================================
Functional  0              0            ``clk`` at 1.0 GHz, ``s_axi_aclk`` at
                                        500 MHz
Shift       1              1            both at 100 MHz, in phase
Capture     1              0            set by the test program
==========  =============  ===========  ========================================

The tester must hold both resets inactive while shifting, because
``scan_mode`` bypasses their synchronizers. ``scan_en`` changes only between
shift and capture, and after each change it must be stable for one shift
period, 10 ns, before the next rising clock edge. That is 10 cycles of
``clk`` or 5 of ``s_axi_aclk``. The flow times ``scan_en`` with a multicycle
path of these counts, while sign-off holds ``scan_en`` constant in each
mode, so this settling time is a requirement on the tester. The 20 ps limit
between the two clock ports applies in shift as well.

Sign-off times two modes, ``func`` and ``shift``. Capture is not timed as a
separate mode.

Stepping ID
-----------

The ID register (address 0x0000) gives the stepping in bits [11:8]: 0 in
stepping A and 1 in stepping B. The field is driven from tie cells
(``u_regs.u_file.u_stepping.u_tie_0`` to ``u_tie_3``), which the metal
change of stepping B re-ties. With ``LANES = 1``, the built configuration,
the register reads 0xA5C7_0001 in stepping A and 0xA5C7_0101 in stepping B.
Software can use the field to tell the two apart, because stepping B clears
the running phase at each position's first repeat and adds
STATUS.INCOH_SAT (specification, Stepping B).
