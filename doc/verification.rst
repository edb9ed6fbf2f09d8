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
``gaps_resets``  Gaps of 1 to 30 cycles after beats across the A-scan and
                 bursts cut short, with every floor 0 and then with every floor
                 0xFFFF at FLOOR_SHIFT 15 but those of the bins under test,
                 each log entry checked against the model; then an AXI reset
                 asserted in each cycle of a write and of a read, with a
                 response presented and held among them, and BVALID and RVALID
                 checked low at every ``s_axi_aclk`` edge of the reset from the
                 first one that samples it.
===============  ===============================================================

The twelve runs take about 6 s together on the RTL (run "Bench, gap
mend"). ``gaps_resets`` fails on the RTL of release 1.2 (194 errors in its
gap part, 452 in its reset part). In the base's sign-off of release 1.3
(run "Release build 8, base sign-off") the bench covers 99.9% of the
lines (943 of 944) and 99.1% of the branches (315 of 318), and catches 28
of the 30 mutants drawn over all modules and 18 of the 20 in control
logic.

Turnaround
----------

The phase turnaround is measured on the RTL by ``make turnaround``
(``scripts/turnaround_sim.sh``). It builds the bench with the monitor
``tb/turnaround_monitor.sv`` bound in and runs each of the bench's runs. For
every A-scan the monitor counts the cycles from the cycle in which the
correlation sum is due at the turnaround to the first rotated bin at the
rotator's output. Where the last product entered the sum in the cycle
before, which holds for every A-scan without a gap, it also counts from the
first cycle in which the sum holds the last bin. A run fails when either
count exceeds 48. The monitor reads signals inside the design, so it is
not part of the sign-off bench.

Every A-scan of every run takes exactly 48 cycles. The workload run reports::

    test=workload,seed=1 turnaround: 48 to 48 cycles from the last bin in the sum (10 A-scans), 48 to 48 from the sum due (10)

With the limit set to 47 every run fails.

Proofs
------

Units whose mutants no port shows, and the clock gates, are proved in
``formal/`` with SymbiYosys (``make formal``, 13 min 28 s on 3 jobs at
cac36f1: 16 proofs and 21 planted faults). Every
proof but the averager's isolation and the input stage's start limit
uses ``abc pdr`` with ``aigsmt z3``,
and every task fails on any result other than the expected one,
including a time-out (20 minutes, 5 for the isolation proof). The clocks are modelled as
built: ``s_axi_aclk`` rises with every second ``clk`` edge, and the clock
gates are the project's model of the kit's gate. Read_slang ignores the
``gclk`` attribute, so each script gives the registers on the formal step
the global clock itself, and ``clk`` toggles in every step.

=====================================  ===================================  =========================================
Proof, unit                            Property                             Seen to fail
=====================================  ===================================  =========================================
``turnaround.sby``,                    Every stage clock pulses only when   Tasks ``gate5`` and ``gate20`` hold the
``phase_turnaround``                   an A-scan enters its stage or in     gate enables of stages 5 and 20 high and
                                       reset. The log read registers load   must fail (step 3). With five A-scans due
                                       only for a read. A log read is       in a row allowed and the bound cut to 6
                                       answered once, 3 to 7 cycles after   cycles, the answer property failed at
                                       its request, while at most four      step 59.
                                       A-scans are due in consecutive
                                       cycles.
``input.sby``, ``avg_input``           At most four A-scans are due in      On a copy with the due offset cut to 6
                                       consecutive cycles (task ``due``).   cycles, a bound of three failed at step
                                       Task ``starts``: ``start_next``      13 and four held. Task
                                       rises only where the model of four   ``queue_unlimited`` never reports the
                                       places held 16 cycles each has       context queue full and must fail (base
                                       room, proved by k-induction          case, step 5).
                                       (``smtbmc z3``, depth 3) on queue
                                       invariants.
``register_window.sby``,               Survivor 94's dropped flag gives     Task ``short_reset`` cuts the AXI reset
``reset_control``, ``axi_regs`` and    the same acknowledge as the RTL's,   to one ``s_axi_aclk`` cycle and must fail
``noise_mask``                         and survivor 108's address the same  (step 44). Checked alone, the first
                                       macro address and word select, in    property fails at two cycles and holds
                                       every cycle in which each is read    at three, the second fails at one and
                                       (task ``rtl``). Task ``access``, on  holds at two. Task ``starts_unlimited``
                                       ``noise_mask`` alone: with starts    drops the start limit from the access
                                       limited as ``input.sby`` proves, a   task and must fail (step 29).
                                       floor register access is answered
                                       within 12 cycles of its request.
``sram_gate.sby``, wrappers and units  At every rising edge of ``clk``,     Tasks ``wrapper_open``, ``floor_open``
                                       the clock pin of each macro in       and ``log_open`` hold a gate enable high
                                       ``sram_256x128``, ``sram_256x64``,   and fail at the first edge checked (steps
                                       ``averager``, ``noise_mask``,        1, 3 and 3). Tasks ``wrapper_closed`` and
                                       ``replay_buffer`` and                ``pong2_closed`` hold one low and fail at
                                       ``phase_turnaround`` rises exactly   the first access (steps 1 and 15), a
                                       when its chip enable or              write to ``u_acc_pong_2`` in the second.
                                       ``test_enable`` was high just        Task ``replay_scan`` ties the test enable
                                       before the edge, and it rises at no  of ``u_replay_s1_m0`` low inside the unit
                                       other time. The wrappers are         and fails at step 3.
                                       checked with their inputs free in
                                       every step, also while ``clk`` is
                                       high. Each unit is checked from the
                                       first edge after its reset cycle,
                                       with its inputs free.
``register_gate.sby``, the replay      Every register gate (Clock trees)    Tasks ``word_open``, ``playback_open``,
buffer and its two readers,            clocks its registers exactly when    ``start_open`` and ``window_open`` hold a
``noise_mask``, ``phase_estimator``    its enable or ``test_enable`` was    gate enable high, ``previous_closed``
                                       high, and each gated register (the   (macro 0's entry of the previous reader)
                                       previous reader's two entries and    and ``floor_entry_closed`` hold one low,
                                       its start word among them) equals a  and ``estimator_scan`` ties the
                                       reference register in the checker    estimator's test enable low. Each fails
                                       that is clocked by ``clk`` with the  at the first edge checked (step 1, and
                                       original load condition, in every    step 3 for the test enable).
                                       cycle while ``test_enable`` has
                                       stayed low. The reference starts
                                       equal to the register, and the
                                       floor macro's read data is left
                                       free.
``averager_isolation.sby``,            Release 1.1's averager, kept as      Task ``operand_closed`` holds the copy's
``averager``                           ``averager_reference``, and the new  gate closed and ``context_late`` takes
                                       one take the same inputs and the     the context of the current cycle for the
                                       same macro read words. From the end  copy's load. Both fail at step 9 (bounded
                                       of the reset cycle ``out_valid``     to 12 steps), on the invariant that the
                                       and ``ev_incoh_sat`` are equal in    copy equals the sums at every used
                                       every cycle, ``out_data`` whenever   capture.
                                       ``out_valid`` is high, and every
                                       macro pin. Proved by k-induction on
                                       ``smtbmc z3`` with invariants on
                                       the pipeline, and assumptions that
                                       equal operands give equal products.
=====================================  ===================================  =========================================

The register window proof (task ``rtl``) holds ``start_next`` low: with it
free, ``abc pdr`` did not finish within 3,000 s, with the access limit
alone or with the start limit as well (run "Formal, gap mend"). It takes
the access task's bound as given. So the wait that a start's forced floor
read adds is proved, but its effect on the data that a register access
returns is not. The proof starts once each domain has come out of its
first reset, holds ``rst_n`` low for at least 8 ``clk`` cycles and
``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles, and leaves the
AXI4-Lite master free. Log reads are answered as the turnaround proof
shows, and floor reads by the real ``noise_mask``. Because the first
property fails with an AXI reset of two cycles, the specified minimum of
four keeps one cycle of margin. A miter of two copies of the window, one
with the mutant, did not finish within 20 minutes, so the proof compares
the mutated term with the RTL's at every use instead. Where they agree,
every other register of the two designs agrees.

The SRAM gate proof reads the macro pins by hierarchical reference, so it
also shows that every unit connects the gate in front of each macro to
that macro's own enable and to ``test_enable``. It needs no assumption on
the inputs. The macro arrays lie outside the cone of the property and are
removed before the prover runs, so the real macro models are kept, and
each task takes about a second.

Each proof covers its own units. The traffic between the other units is
checked by the bench.

Surviving mutants
-----------------

Sign-off's draw leaves four mutants that no run of the bench catches. The
bench sees the ports only, and the mutant runs simulate a flattened
netlist, so the proofs above cannot count for sign-off, and sign-off still
lists all four. The numbers are those of the draw on release 1.3's RTL
(run "Release build 8, base sign-off": 28 of 30 caught, control 18 of
20; the draw on release 1.2's RTL left the mutants of the second to
fourth rows, with 29 of 30 caught). The draws on releases 1.0 and 1.1 also left the
floor request mutant in the last row; releases 1.2 and 1.3 drew no
mutant in it, since the request registers load on their own gated clock.

==================================================  ====================================================
Mutant (sign-off's number)                          Covered by, and what remains
==================================================  ====================================================
Previous reader's fetched-word flag reset to 1,     Proved unseen at the ports by ``register_gate.sby``
``tag_valid[m] <= 1'b1`` in reset (4, new in        (task ``previous``): a copy of the flag with that
release 1.3)                                        reset equals the RTL's flag in every cycle in which
                                                    a fetch reads it, and where it is not read no fetch
                                                    depends on it. The planted fault ``tag_unclosed``
                                                    fails at step 3.
Turnaround gate of stage 20 held open, enable at    Caught by ``turnaround.sby`` (task ``gate20``).
``ENA`` stuck at 1 (10 in release 1.2, 11 in 1.3)   The open gate reloads values that no later stage
                                                    takes, so no port shows it. That rests on reasoning
                                                    and is not proved.
Turnaround gate of stage 5 held open,               Caught by ``turnaround.sby`` (task ``gate5``). Not
``stage_input_valid[5]`` stuck at 1 in the gate     seen at the ports for the same reason, not proved.
enable (102 in release 1.2, 101 in 1.3)
Register file's dropped-request flag, ``~answer``   Proved unseen at the ports by
inverted in ``busy & ~answer`` (94)                 ``register_window.sby``, with the resets at their
                                                    minimum lengths.
Floor request address taken in every cycle,         Proved unseen at the ports by
``fl_req`` stuck at 1 as its load condition (108    ``register_window.sby``, with the resets at their
in release 1.1's draw)                              minimum lengths.
==================================================  ====================================================

Stepping B
----------

Stepping B's RTL and bench are the base's with the two patches of ``eco/``
applied to copies (``make stepb-rtl``, Stockerau-AVG specification, Stepping
B). The bench takes the stepping as the define ``STEPPING``, which the ID
must report and which turns on the INCOH_SAT model, and the phase rule as
``FIRST_REPEAT_CLEAR``, which follows ``STEPPING`` unless set. Both copies
run the twelve runs above with one more inside the last, since the bench
has twelve runs at most: ``gaps_resets_stepping_b`` runs ``gaps_resets``
and then ``stepping_b``.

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

With the gap and reset tests, ``make stepb-bench`` at 1bab2b3 passed on
both copies (16 of 16 bench items each, run "Bench, gap mend"); the
function checks were not run on stepping B again.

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
* The clock gates of the estimator and the averager have no proof like the
  turnaround's, and their power-only mutants would survive as well.
* The turnaround measurement and the proofs run outside sign-off
  (``make turnaround``, ``make formal``); CI and ``make signoff`` run both.
* The register window proof holds ``start_next`` low (Proofs above), so a
  forced floor read's effect on a register access's data is not proved.
* Since each SRAM is clocked only in its access cycles, the macro model's
  unknown output after a clocked cycle without chip enable is no longer
  reached in the functional mode. The bench would therefore not catch read
  data taken later than the cycle after its read. The SRAM gate proofs
  show only that every access is clocked.
* The register gate proofs start each gated register equal to its
  reference, since neither is reset, and take the floor macro's read data
  as free, so they say nothing about the floor table's contents.
* The isolation proof's planted faults fail on its invariant (the copy
  equals the sums at a used capture), not at a port. A bounded run on the
  ports alone did not reach the 20 or so steps that a fault needs within
  5 minutes.
* ``turnaround.sby`` keeps two expect-fail tasks on ``smtbmc z3``. With many
  such tasks at once, sby was seen to hang on a cancelled job, so the SRAM
  gate proofs use ``abc pdr`` for their failing tasks too.
