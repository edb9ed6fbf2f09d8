Stockerau-AVG verification
==========================

The block is verified by one self-checking top-level testbench, written from
the specification and the interface document, against a bit-exact reference
model (a SystemVerilog package). The bench drives the ports only. It checks
every output bin and its cycle against the model, the log and the STATUS
bits through AXI4-Lite, and the AXI4-Lite protocol. Stimulus is seeded
constrained-random with biased corner cases: full-scale components, zeros,
small values, bins near their floors, window limits and marks at their
boundaries. Each run ends with ``BENCH PASS`` only if every check passed and
the expected number of output beats was seen, and a watchdog ends a hung run.

Runs
----

===============  ===============================================================
Run              Contents
===============  ===============================================================
``workload``     A-scans back to back at exactly 1,040 cycles over positions
                 of mixed N. Prints ``FIGURE ascan_cycles`` and
                 ``FIGURE latency_cycles`` and gives the activity for power.
``repeats``      N = 1 and N = 16, a 16th repeat without the mark and a 17th
                 A-scan, REPEAT_OVERFLOW.
``limits``       Windows 0..0, 2047..2047, 0..2047 and first > last, floors 0
                 and 0xFFFF with shifts 0 and 15, all bins masked.
``fullscale``    Full-scale inputs, incoherent saturation with power_shift 0
                 and N = 16, coherent output saturation.
``framing``      Gap in a burst, early first beats (starts at 0, 500 and
                 1,000), stray beats, a queue overflow, crowds of up to four
                 starts within 1,030 cycles, a full turn of the log (R5, S2).
``axi``          Reads and writes together, AW before W and W before AW,
                 BREADY and RREADY held low, floor writes in a burst and in a
                 gap (R2), log reads in traffic, register writes in a burst.
``core_reset``   Core reset in mid-traffic and at several points of the
                 schedule with log and phase checked (R6), in each cycle of a
                 register write, a floor write and a read (R3, R4, S3), an
                 access in the first cycle after the reset, floor table kept.
``axi_reset``    AXI reset in mid-traffic and in each cycle of a floor write,
                 a floor read and a log read, then an access at once.
``resets``       Both resets at their minimum lengths, alone and together,
                 from a random start state after random traffic.
``spacing``      Spacings of 1,040 to 1,043 across position changes and an
                 ENABLE write (R1).
``random``       A mixed soak of the above.
===============  ===============================================================

The eleven runs take about 3.3 s together on the RTL. Sign-off's coverage
check passes (90% of lines and branches), and its mutant check passes its
bars.

Surviving mutants
-----------------

Four mutants of sign-off's draw survive. None of them changes a port under
the specification, by the reasoning below. None is proved.

================================================  ===================================================
Mutant                                            Reason it is not seen at the ports
================================================  ===================================================
turnaround clock gate of one stage held open      The stage's result is taken only in its fixed
(gate enable, or its stage valid, stuck at 1)     cycle, so an open gate reloads don't-care data.
                                                  Power only.
register file's dropped-request flag              Every access has a fixed length (4 to 12 cycles),
(``busy & answer``)                               and an AXI reset of minimum length keeps the next
                                                  request away until the late acknowledge is gone.
floor request address captured in every cycle     The register file holds the address until the
                                                  acknowledge, and no new request reaches the core
                                                  before that.
================================================  ===================================================

Stepping B
----------

Stepping B's RTL and bench are the base's with the two patches of ``eco/``
applied to copies (``make stepb-rtl``, Stockerau-AVG specification, Stepping
B). The bench takes the stepping as the define ``STEPPING``, which the ID
must report and which turns on the INCOH_SAT model, and the phase rule as
``FIRST_REPEAT_CLEAR``, which follows ``STEPPING`` unless set. Both copies
run the eleven runs above and one more:

================  ===============================================================
Run               Contents
================  ===============================================================
``stepping_b``    Positions of N = 2, 1 (R1's case), 16, 1, 1, 3 and 2 at exactly
                  1,040 cycles, with a phase reference inside the 16. Every log
                  entry is read back: a first repeat has phase 0, any other
                  A-scan the phase before it plus its step. With the second
                  patch, INCOH_SAT is then set by single saturating beats, read,
                  and cleared by writes from two cycles before to two after each
                  event, and must read 1 exactly when the clear came no later
                  than the event. An AXI reset in a saturating replay, after it
                  and across a clearing write keeps the flag, and a core reset
                  alone and both resets together clear it in a saturating
                  replay. Each reset has its minimum length.
================  ===============================================================

The copy ``saturation_flag`` (stepping B) runs with ``STEPPING = 1``, and
the copy ``phase_clear`` with ``STEPPING = 0`` and ``FIRST_REPEAT_CLEAR =
1``. Every other run checks the flag and the phase rule through the model.
Sign-off's function checks on stepping B (``make stepb-function`` and
``make stepb-bench`` at 540c7e6) gave:

==============================  ================================================
Check                           Result
==============================  ================================================
bench, ``saturation_flag``      12 of 12 runs pass
bench, ``phase_clear``          12 of 12 runs pass
coverage                        lines 99.9% (915 of 916), branches 99.1% (317
                                of 320)
mutants                         29 of 30 caught (96.7%), control 17 of 20 (85%)
==============================  ================================================

The four survivors are those of the base, listed below. None of the draw
fell in the stepping-B logic, which the failing cases below cover instead.

The new checks were seen to fail on the RTL built by hand in the build
folder:

* With the clear given priority over the set, ``stepping_b`` fails on
  exactly the two writes that met their events (clears 0 cycles after the
  event), and nowhere else.
* The stepping-B bench with ``STEPPING = 0`` on the base RTL, where the model
  follows the base phase rule and the outputs agree, fails the phase chain
  at the six first repeats that are not phase references (R1's b1
  among them), and every flag check.
* The same bench with ``STEPPING = 1`` on the base RTL fails the ID in every
  run and the outputs in ``stepping_b`` and ``fullscale``.

Known weaknesses
----------------

* ``out_data`` between bursts is not checked, because the interface leaves it
  undefined.
* ``scan_en`` and ``scan_mode`` are held at 0 in every run. Scan is checked
  by the scan shift simulation of the netlist.
* The sums of a position with a framing error are undefined and not
  checked. Where the specification defines a cut-short A-scan's phase step,
  it is checked.
* The stepping-B flag test meets each event with its clearing write through
  two cycle relations of the interface document (the write of beat ``j`` in
  cycle 1,082 + ``j``, and a register write acting one ``clk`` cycle after
  its accepting edge). A design that moved both by the same amount would
  still pass.
