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

Known weaknesses
----------------

* ``out_data`` between bursts is not checked, because the interface leaves it
  undefined.
* ``scan_en`` and ``scan_mode`` are held at 0 in every run. Scan is checked
  by the scan shift simulation of the netlist.
* The sums of a position with a framing error are undefined and not
  checked. Where the specification defines a cut-short A-scan's phase step,
  it is checked.
* Stepping B is modelled but not run, since its RTL is not built yet.
