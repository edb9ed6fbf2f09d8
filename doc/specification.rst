Stockerau-AVG specification
===========================

Stockerau-AVG averages repeated A-scans of a spectral-domain OCT system after
removing the bulk-motion phase between them. The chip carries two copies, one
for each spectrometer camera. Each copy receives A-scans of 2,048 complex
depth bins from the transform partition, estimates the phase step between
consecutive A-scans, accumulates a running phase, rotates every A-scan by
minus that phase, and averages 1 to 16 repeats of each scan position into
coherent and incoherent sums. The last repeat of a position streams out scaled
by 1/N. The block runs at 1.0 GHz in ASAP7 and is implemented flat, with 14
SRAM macros. A metal-only stepping B adds two changes on spare cells.

The ports and registers are specified in the interface document
(Stockerau-AVG interface).

Normal operation
----------------

An A-scan arrives as one burst of 1,024 beats on consecutive cycles, two bins
per beat. Beat ``b`` carries bins ``2b`` and ``2b+1``. The first beat is marked
by ``in_first``, and ``in_last_repeat`` is sampled with it. A new A-scan may
start every 1,040 cycles or later.

The A-scans of one scan position are its repeats, numbered ``r = 0, 1, ...``.
A position closes at an A-scan that carries the last-repeat mark, or at its
16th repeat (``r = 15``). A 16th repeat without the mark also sets the sticky
bit REPEAT_OVERFLOW. The
number of repeats of a closed position is ``N = r + 1`` of its last A-scan.
The A-scan after a closed position is repeat 0 of the next position.

For each A-scan the block performs these steps:

1. Each bin's power is compared with the floor of that bin.
2. Bins above their floor and inside the depth window are multiplied by the
   conjugate of the same bin of the previous A-scan, and the products are
   summed.
3. The angle of the sum is the phase step. It is added to the running phase.
4. The A-scan, kept in the replay buffer, is replayed and rotated by minus the
   running phase.
5. The rotated bins are added to the coherent sums and their power to the
   incoherent sums. At the last repeat of a position the sums are scaled by
   1/N and leave on the output port.

The first averaged beat of a position leaves exactly ``D = 1086`` cycles after
the first beat of its last repeat was on the input port, and every following
beat one cycle later. This offset is the same for every bin, every position
and every ``N``.

Data formats
------------

All bins are two's complement. An input bin has a 16-bit I and a 16-bit Q
component, I in the lower half. An output bin has a 16-bit coherent I, a
16-bit coherent Q (both signed) and a 16-bit incoherent power (unsigned). The
bit positions are given in the interface document.

In this document ``>>>`` is an arithmetic shift right (rounding towards minus
infinity), ``>>`` a logical shift right of an unsigned value, and every
intermediate value is exact unless a width is stated.

Arithmetic
----------

Noise mask
~~~~~~~~~~

For bin ``k`` with components ``I`` and ``Q`` the power is
``P = I*I + Q*Q``, an unsigned 32-bit value (at most 2^31). The floor table
holds a 16-bit unsigned floor ``F(k)`` for every bin. The bin is *unmasked*
when ``P >= F(k) << floor_shift``, with ``floor_shift`` from the A-scan's
context (0 to 15). A floor of 0 leaves its bin unmasked.

Correlation sum
~~~~~~~~~~~~~~~

Let ``x(k)`` be bin ``k`` of the current A-scan and ``y(k)`` bin ``k`` of the
previous accepted A-scan, as stored in the replay buffer. Bin ``k``
contributes when it is unmasked in the current A-scan and
``window_first <= k <= window_last``. With ``LANES = 1`` only even bins
contribute. The contribution is

* ``re(k) = xI*yI + xQ*yQ``
* ``im(k) = xQ*yI - xI*yQ``

and the correlation sum is ``X = sum re(k)``, ``Y = sum im(k)``, each held in
44 bits, which no input can overflow. A window with ``window_first >
window_last`` contributes nothing.

Normalization
~~~~~~~~~~~~~

When ``X = Y = 0`` the phase step is 0 and the magnitude fields are 0, and the
next two steps are skipped. Otherwise the shift ``e`` is the smallest value in
0 to 28 for which both ``X >>> e`` and ``Y >>> e`` lie in [-32768, 32767], and
``x0 = X >>> e``, ``y0 = Y >>> e``.

Arctangent
~~~~~~~~~~

Angles are counted in turns. Inside the CORDIC an angle has 18 fraction bits
(2^18 units per turn). The table entries are
``A(i) = round(atan(2^-i) / (2*pi) * 2^18)`` for ``i = 0 .. 15``:

=====  ======  ======  ======  ======  ======  ======  ======
 i      0       1       2       3       4       5       6
 A     32768   19344   10221   5188    2604    1303    652
=====  ======  ======  ======  ======  ======  ======  ======

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====
 i      7     8     9     10    11    12    13    14    15
 A     326   163   81    41    20    10    5     3     1
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The vectoring CORDIC starts with

* ``x = 4 * |x0|`` and ``y = 4 * y0``, ``z = 0``, when ``x0 >= 0``
* ``x = -4 * x0``, ``y = -4 * y0``, ``z = 2^17``, when ``x0 < 0``

and runs 16 iterations, ``i = 0 .. 15``, each from the previous values:

* if ``y >= 0``: ``x += y >>> i``, ``y -= x >>> i``, ``z += A(i)``
* else: ``x -= y >>> i``, ``y += x >>> i``, ``z -= A(i)``

``x`` and ``y`` fit in 20 bits. The phase step is
``step = ((z mod 2^18) + 2) >> 2``, taken modulo 2^16, so that 2^16 units are
one turn. The magnitude mantissa is ``m = x >>> 2`` of the last iteration, 17
bits, about 1.647 times the length of ``(x0, y0)``. The correlation magnitude
is therefore close to ``m * 2^e / 1.6468``.

Running phase
~~~~~~~~~~~~~

The running phase ``phi`` is a 16-bit register in turn units. For each A-scan,
in arrival order:

* if ``phase_clear``: ``phi = 0``
* else: ``phi = (phi + step) mod 2^16``

In the base stepping ``phase_clear`` is the context bit ``phase_ref``. It is
set for the first accepted A-scan after a core reset, after CTRL.ENABLE was 0,
and after a write of 1 to CTRL.PHASE_RESET. Such an A-scan also takes
``step = 0``, ``m = 0`` and ``e = 0``, whatever its sum, because the replay
buffer holds no valid previous A-scan for it. The clear takes priority over
the add.

In stepping B ``phase_clear`` is ``phase_ref OR first_repeat``, so that every
position is referred to its own first A-scan. A first repeat that is not a
phase reference still takes its step, which is logged, but its phase is 0.

Cosine and sine
~~~~~~~~~~~~~~~

From the new ``phi``:

* ``a = (phi + 8192) mod 2^16``, ``q = a >> 14``,
  ``t = (a mod 16384) - 8192``, so ``t`` lies in [-8192, 8191]
* ``x = 39797``, ``y = 0``, ``z = 4 * t``
* 16 iterations, ``i = 0 .. 15``:

  * if ``z >= 0``: ``x -= y >>> i``, ``y += x >>> i``, ``z -= A(i)``
  * else: ``x += y >>> i``, ``y -= x >>> i``, ``z += A(i)``

* by ``q``: 0 gives ``(c, s) = (x, y)``, 1 gives ``(-y, x)``, 2 gives
  ``(-x, -y)``, 3 gives ``(y, -x)``.

39797 is ``2^16`` divided by the CORDIC gain of 16 iterations, rounded. ``c``
and ``s`` lie within +-65541 and are held in 18 bits. Against the true
``65536*cos(2*pi*phi/2^16)`` the error is at most 12 units.

Rotation
~~~~~~~~

Each replayed bin ``(I, Q)`` of the A-scan is multiplied by ``c - j*s``:

* ``Ir = (I*c + Q*s + 32768) >>> 16``
* ``Qr = (Q*c - I*s + 32768) >>> 16``

``Ir`` and ``Qr`` are 17-bit signed values. The rotator also forms the power
``P = I*I + Q*Q`` of the unrotated bin.

Averaging
~~~~~~~~~

The averager keeps, for every bin, a coherent sum ``CI``, ``CQ`` (21-bit
signed each) and an incoherent sum ``S`` (22-bit unsigned). At repeat ``r``,
with the previous sums taken as 0 when ``r = 0``:

* ``CI = CI + Ir`` and ``CQ = CQ + Qr``, which cannot overflow in 16 repeats
* ``T = P >> power_shift``, with ``power_shift`` from the A-scan's context
* ``S = min(S + T, 2^22 - 1)``; the sum *saturates* when ``S + T >= 2^22``

Every repeat writes its new sums. At the last repeat of a position, with
``R(N) = round(65536 / N)``:

=====  =====  =====  =====  =====  =====  =====  =====  =====
 N      1      2      3      4      5      6      7      8
 R     65536  32768  21845  16384  13107  10923  9362   8192
=====  =====  =====  =====  =====  =====  =====  =====  =====

=====  =====  =====  =====  =====  =====  =====  =====  =====
 N      9      10     11     12     13     14     15     16
 R     7282   6554   5958   5461   5041   4681   4369   4096
=====  =====  =====  =====  =====  =====  =====  =====  =====

* coherent output ``sat16((CI * R(N) + 32768) >>> 16)``, and the same for Q,
  where ``sat16`` clamps to [-32768, 32767]
* incoherent output ``min((S * R(N) + 32768) >> 16, 65535)``

The sums are those just formed, including the last repeat's own bins.

Per-A-scan context
------------------

At the 1,040-cycle spacing the stages work on different A-scans at once, so
every A-scan carries its own context. The input stage forms it at the first
beat. The turnaround takes its copy when the correlation sum is due, carries
it along its pipeline and hands it to the rotator and averager at the replay
start. No stage reads another stage's copy.

==================  =====  ====================================================
Field               Bits   Meaning
==================  =====  ====================================================
``phase_ref``       1      phase reference A-scan (see Running phase)
``first_repeat``    1      ``r = 0``
``last_repeat``     1      the position closes at this A-scan
``repeat_index``    4      ``r``
``set``             1      replay set written by this A-scan
``framing``         1      the A-scan started less than 1,040 cycles after the
                           previous one
``window_first``    11     first bin of the depth window (WINDOW)
``window_last``     11     last bin of the depth window (WINDOW)
``floor_shift``     4      SHIFTS.FLOOR_SHIFT
``power_shift``     4      SHIFTS.POWER_SHIFT
==================  =====  ====================================================

The configuration fields are sampled at the first beat, so a register write
takes effect from the next A-scan that starts after it.

Schedule and latency
--------------------

Cycle 0 is the cycle in which the first beat of an A-scan is on the input
port. All other times are counted from it.

=========================================================  =======  ==========
Step                                                       Cycles   In cycle
=========================================================  =======  ==========
Input register (beat ``b`` in cycle ``b + 1``)             1        1
Last beat in the input register                            1,023    1,024
Power, floor compare, product, lane sum, correlation sum   6        1,030
Normalization, two stages, and the half-plane fold         3        1,033
Arctangent, one iteration a cycle                          16       1,049
Step rounding and phase add                                1        1,050
Log write in cycle 1,051, then a wait                      6        1,056
Cosine and sine, one iteration a cycle, and quadrant map   17       1,073
Replay start at the replay buffer                                   1,062
Cosine, sine and context to the rotator, replay beat 0     1        1,074
Rotation                                                   4        1,078
Read-add-write, 1/N, rounding, output register             8        1,086
=========================================================  =======  ==========

The turnaround therefore uses 48 cycles from the last bin entering the phase
sum (cycle 1,030) to the first rotated bin (cycle 1,078). Two CORDIC
iterations do not fit one cycle at the slow corner (about 1.1 ns against
0.64 ns for one), so each CORDIC runs one iteration a cycle, and the phase
waits five cycles (1,052 to 1,056) before the cosine and sine start. The
turnaround is fully pipelined and accepts a new A-scan in any cycle, because
framing errors can bring A-scans closer together than its length. The replay of every
A-scan starts in cycle 1,074 whatever its window and its content, so the
output offset ``D = 1086`` is fixed. It leaves 14 cycles of the 1,100 allowed.

Replays last 1,024 cycles and start at least 1,040 cycles apart in normal
operation, so they never overlap and no stage stalls.

Framing errors
--------------

A burst with a gap, a first-beat mark inside a burst, or a start less than
1,040 cycles after the previous start is a framing error and sets the sticky
bit FRAMING. Beats that arrive while no A-scan is open (before the first
``in_first``, or after the 1,024th beat) are ignored and also set FRAMING.
While CTRL.ENABLE is 0 every input beat is ignored without an error.

Every accepted ``in_first`` that is not merged (below) starts a new A-scan and
every last-repeat mark closes its position, so later positions stay in step.
Each position gives one output burst at the offset ``D`` from the first beat
of the A-scan that closes it, shorter or empty when its replay is cut short.
Beat indices count accepted beats from the first beat. A gap delays the
following beats, and their products join the correlation sum only if they
reach it by cycle 1,030. The sums of a position with a framing error are
undefined.

The context of each started A-scan waits in a queue of four entries until
cycle 1,030, when the turnaround takes it. A start in cycle 1,030 of the
oldest queued A-scan finds its entry free. Four starts within any 1,030 cycles
are handled as described. A start that finds the queue full is merged into the
newest queued A-scan: it does not start an A-scan, its beats continue that
A-scan's beat count, its last-repeat mark is ORed into that A-scan's context,
and the sticky bit QUEUE_OVERFLOW is set.

A replay runs for 1,024 beats, or is cut short when the next A-scan starts
less than 1,033 cycles after it, so a replay that the next one would overlap
never runs into it. A burst cut short in this way has ``s - 9`` beats, where
``s`` is the spacing of the two starts in cycles. With ``s`` of 9 or less
the burst has no beats.

Further rules of the input stage:

* CTRL.ENABLE is read with the first beat at the port (cycle 0), the window,
  the shifts and CTRL.PHASE_RESET in cycle 1.
* A burst whose first beat came while ENABLE was 0 is ignored, without
  FRAMING, up to its next idle cycle or up to a first beat while ENABLE is
  1, which starts an A-scan.
* A first beat while ENABLE is 0 ends the open A-scan without an error.
* A gap sets FRAMING once and the A-scan stays open across it. A burst cut
  short stays open until the next first beat, which then also counts as a
  first beat inside a burst.
* The first beat of a merged start counts as an ordinary beat of the newest
  A-scan, and restarts the count of the 1,040-cycle spacing.
* A product of the beat in the input register in cycle ``t`` joins the sum
  of its A-scan when ``t + 5`` is before the A-scan's due cycle.
* A first beat needs no idle cycles before it. Bins of beats ``2v`` and
  ``2v + 1`` are correlated with undefined values when the previous A-scan
  has no beat ``2v + 1``, or when its beat ``2v + 1`` was on the input port
  less than 12 cycles before the first beat, because the replay set keeps a
  word of two beats only once its upper beat has come and has been written.

Memories
--------

All macros are the kit's single-port ``fakeram_256x128`` and
``fakeram_256x64``, each behind a wrapper (``sram_256x128``, ``sram_256x64``).
The kit provides a typical timing view only. Figures that rest on it are
estimates, and the macro instances carry a 10% derate in the constraints.

===================================  =====  ===========================================
Instances                            Count  Contents
===================================  =====  ===========================================
``u_floor``                          1      2,048 floors of 16 bits, 8 bins a word
``u_log``                            1      256 log entries of 64 bits
``u_replay_s0_m0`` .. ``s1_m1``      4      set ``s``: word ``w`` (bins ``4w`` to
                                            ``4w+3``) in macro ``w mod 2`` at address
                                            ``w / 2``
``u_acc_ping_0..3``,                 8      bank of 1,024 words of 2 bins, 64 bits a
``u_acc_pong_0..3``                         bin (CI 21, CQ 21, S 22). Word ``w`` in
                                            macro ``w mod 4`` at address ``w / 4``
===================================  =====  ===========================================

Accumulator bin layout, bin ``2w`` in bits [63:0] and bin ``2w+1`` in bits
[127:64]: ``CI`` in [20:0], ``CQ`` in [41:21], ``S`` in [63:42].

Replay sets alternate: the n-th accepted A-scan since reset writes set
``n mod 2``. The correlation of an A-scan reads the other set. Repeat ``r``
writes the accumulator bank ``r mod 2`` (ping for even ``r``) and reads the
other bank.

Each replay macro serves three streams in a fixed wheel of four cycles, each
in slots of its own: the write of the arriving A-scan (slot 0), the
correlation read for the arriving A-scan (slots 1 and 3) and the replay read
(slot 2). Streams start at any phase of the wheel, so each has a one-word
buffer for every macro. Because every stream owns its slots, no two can
collide, whatever the sets or framing errors. An even beat whose word
arrives in the cycle in which the beat is taken comes straight from the
macro, and the buffer keeps the word for the odd beat. The correlation
stream reads a macro's word once, in the first of its slots after the
macro's next beat (after the one in the input register, or after the last
one in a gap) falls in a new word. With two slots in four the word arrives
before its first beat after any gap, and never before the last beat of the
word that it replaces. Because a first beat comes without warning, beats 0
and 1 of the previous A-scan are held in a start word, read again once the
arriving A-scan has written them, and beats 2 and 3 are read at the first
beat.

The floor table is read by the stream one cycle in four and is free for
register accesses in the others. While an A-scan is open, also across a gap,
the stream reads the word after that of the beat in the input register, or
of the last beat. While the input is idle after the last beat it reads word
0 again, and a first beat that starts an A-scan takes the access of the
next cycle whatever its slot, in the cycle in which it is on the input
port, to read word 0. A merged first beat does not. A register access
therefore waits up to 5 cycles, where four A-scans start in consecutive
cycles beside a stream slot. A floor write applies to an A-scan whose first beat
is on the port 2 or more cycles after the floor access is acknowledged in
the core. The log takes one write per A-scan in cycle 1,051 and serves
register reads in between.

Each wrapper clocks its macro through a clock gate of its own, because the
macro's Liberty view charges 1.345 pJ at the typical corner on each rising
and each falling clock edge (2.69 mW at 1.0 GHz), with chip enable high or
low. The gate's
enable is the macro's chip enable, so the macro is clocked exactly in its
access cycles, and its test enable is ``scan_en``, so every macro is clocked
in every shift cycle. The reset does not open these gates, since a macro
holds nothing that a reset must clear, and its chip enable is low while the
core is in reset. A macro that is not clocked holds its output, so read
data stays as it was after a cycle without access, where the macro model
makes it unknown after a clocked cycle without chip enable. No unit uses
the output in such a cycle.

The macros are clocked in these shares of the cycles. The last column is
measured over the testbench's power window of the sustained workload (four
positions of 4, 2, 3 and 1 repeats, 11,474 cycles) by ``make sram-activity``
(run "SRAM activity, gap mend"):

===================================  ==================================  ========
Macros                               Clocked cycles                      Workload
===================================  ==================================  ========
``u_acc_ping_0..3``,                 one in four during a replay, on     0.223,
``u_acc_pong_0..3``                  the bank that is written and, from  0.134
                                     the second repeat on, on the bank
                                     that is read
``u_replay_s0_m0`` .. ``s1_m1``      one in four while its set is        0.336
                                     written, and one in four beats
                                     each for the correlation and the
                                     replay while its set is read
``u_floor``                          one in four, at each first beat,    0.251
                                     and in register accesses
``u_log``                            once per A-scan, and in register    0.001
                                     reads
===================================  ==================================  ========

On average 3.02 of the 14 macros are clocked in a cycle, against all 14
before, which removes about 29 mW of the macros' Liberty power at the
typical corner. These shares and the power saved by them rest on the
typical-only macro view, and are estimates. A vendor view that charges
less clock energy in a cycle without chip enable would show a smaller
saving, and the clock gates' own power is counted in the standard cells.

Clocks and resets
-----------------

``clk`` (SDC clock ``core_clk``) runs at 1.0 GHz. ``s_axi_aclk`` (``axi_clk``,
500 MHz) is made outside the block by dividing ``clk`` by two, so its rising
edges coincide with every other rising edge of ``clk``. The two clocks are
timed together and transfers between them need no synchronizer. The AXI4-Lite
slave runs on ``axi_clk``. The register file, the floor table and the log are
in the core domain. A register access crosses as a four-phase handshake: the
request is held until the acknowledge is seen, and the acknowledge is held
until the request falls.

Each domain has its own reset input. ``rst_n`` passes a two-stage synchronizer
on ``clk`` and ``s_axi_aresetn`` one on ``s_axi_aclk``, so both are asserted
and released on a clock edge. The slave's ready, valid and request registers
also clear on the first ``s_axi_aclk`` edge that samples ``s_axi_aresetn``
low, because BVALID and RVALID must be low during an AXI reset, and the
synchronizer holds them in reset until two edges after the release. Both clocks must run during reset. ``scan_mode``
bypasses both synchronizers. Control registers are reset synchronously and
datapath registers are not reset. Clock gates are opened by the reset and by
every clear term, except the SRAM gates, which open on chip enable and
``scan_en`` alone, and the gates of datapath registers (Clock trees), which
open on the registers' load condition and ``scan_en`` alone.

A core reset is seen by the AXI4-Lite side first: the synchronized request
is registered on ``clk``, and the core logic enters reset four cycles later,
after the AXI ready signals have fallen. A core reset alone empties the
pipeline and the context queue, clears the repeat count, the running phase,
the log index and the configuration, keeps ``out_valid`` low and ignores
input beats. An AXI reset alone returns the slave to idle and drops its
request. The core keeps averaging with its configuration, and an acknowledge
that arrives for a dropped request is discarded.

=================  ==========================  ================================
Reset              Minimum length              Reason
=================  ==========================  ================================
``rst_n``          8 cycles of ``clk``         4 cycles of delay before the
                                               core enters reset, 1 cycle of
                                               core reset, 1 cycle for the
                                               asynchronous edge, 2 cycles of
                                               margin
``s_axi_aresetn``  4 cycles of ``s_axi_aclk``  2 synchronizer stages, so
                                               that the synchronized reset
                                               follows the raw clear of the
                                               slave, 2 cycles of margin
=================  ==========================  ================================

The synchronizer stages delay the assertion and the release alike, so they do
not add to the minimum length. The raw ``s_axi_aresetn`` is timed into the
slave's registers as an AXI input, so the first-edge clear holds for an
assertion with the AXI input timing. An assertion at any other time clears
them one edge later at the latest, and a register that samples it inside
its setup window can show an unsettled value for that one edge. The core leaves reset on the third ``clk`` edge
after ``rst_n`` rises and accepts input beats from the fourth. A core reset
also clears STATUS.

Stepping B
----------

Stepping B is the base layout with two changes made in metal on spare cells,
each with at most 30 spare gates, and its ID register reads stepping 1:

1. The running phase is cleared at each position's first repeat, so that each
   average is referred to its own first A-scan. ``phase_clear`` becomes
   ``phase_ref OR first_repeat`` (see Running phase). The turnaround's
   context holds ``first_repeat`` in the phase-add cycle and writes it into
   each log entry, so the net exists in the base.
2. STATUS.INCOH_SAT is a sticky flag, set when an incoherent sum saturates as
   it is written, read over AXI4-Lite and cleared by writing 1. In the base
   the bit reads 0. The averager's saturation selects and write valid exist
   as nets in the base. When the flag is set, and what a clear or a reset in
   the same cycle does, is given in the interface document.

The ID register's stepping field is driven from tie cells, so that the metal
change can re-tie it.

The RTL and bench changes are two patches, which ``make stepb-rtl`` applies
in order to copies of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` under
``build/stepb``, so that the repository still builds the base. The copy
``phase_clear`` holds the first patch and ``saturation_flag`` both, which is
stepping B. The ID field goes with the second patch. Each patch begins with
what it needs at gate level:

======================  ==============================================  ============
Change                  Logic                                           Spare gates
======================  ==============================================  ============
Phase clear             OR2 of the ``phase_ref`` and ``first_repeat``   1 to 2
                        flops of the phase-add stage, taking over the
                        loads of ``phase_clear`` (the phase register's
                        clear and its gate enable)
Saturation flag         one spare scan flop. Set, keep and core reset   6, and up
                        (AOI22, NOR2, two NAND2, INV) and the           to 6 for
                        read-back term (AO22)                           the address
                                                                        decode
Stepping field          ``stepping[0]`` moved to a spare tie-high       0
======================  ==============================================  ============

The bench takes the stepping as the define ``STEPPING`` (0 for A, 1 for B).
Stepping B's sign-off configuration for these checks is
``signoff/stockerau_avg_b_rtl.toml``, and its results are in the
verification document.

Units
-----

Each unit is one module. The signals between them follow the A-scan schedule
above: every handoff happens in a fixed cycle, counted from cycle 0 of the
A-scan, and nothing between the units stalls. ``rst`` is the synchronized core
reset, active high. ``test_enable`` is ``scan_en``, for the clock gates.

====================  ===================================================================
Module                Function
====================  ===================================================================
``avg_input``         Registers the port, checks framing, counts beats and repeats,
                      forms the context at the first beat, holds the context queue and
                      signals ``due_valid`` in cycle 1,030 of each queued A-scan
``noise_mask``        Owns ``u_floor``. Power and floor compare of both bins of a beat;
                      serves floor-table accesses of the register file
``replay_buffer``     Owns the four replay macros. Writes the arriving A-scan, reads the
                      previous A-scan for the correlation, and replays an A-scan
``phase_estimator``   Correlation products, window and mask, lane sum and the queue of
                      finished sums
``phase_turnaround``  Owns ``u_log``. Normalization, arctangent, running phase, cosine
                      and sine, the log write and the replay start
``rotator``           Rotation of the replayed bins and their power
``averager``          Owns the eight accumulator macros. Read-add-write, 1/N and the
                      output register
``axi_regs``          AXI4-Lite slave on ``axi_clk``, register file on ``clk``, and the
                      windows onto the floor table and the log
``reset_control``     Both reset synchronizers and the delayed internal core reset
====================  ===================================================================

=========================================  =====================  ===============================================
Signal                                     From, to               Cycle (for beat ``b``, replay beat ``j``)
=========================================  =====================  ===============================================
``beat_valid``, ``beat_first``,            input to mask,         ``b + 1``
``beat_index``, ``beat_data``              replay, estimator
``start_ctx``                              input to mask,         1, with ``beat_first``
                                           replay, estimator
``prev_valid``, ``prev_data``              replay to estimator    ``b + 3``: the previous A-scan's beat ``b``
``mask_valid``, ``mask_bits[1:0]``         mask to estimator      ``b + 5``: bit ``l`` is 1 when bin ``2b+l`` is
                                                                  unmasked
``due_valid``, ``due_ctx``                 input to turnaround    1,030
``sum_re``, ``sum_im``                     estimator to           1,030, the sum of the A-scan that is due
                                           turnaround
``replay_start``, ``replay_set``           turnaround to replay   1,062
``replay_valid``, ``replay_first``,        replay to rotator      ``1074 + j``; ``replay_last`` with ``j = 1023``
``replay_last``, ``replay_data``
``rot_load``, ``rot_cos``, ``rot_sin``,    turnaround to rotator  1,074
``rot_ctx``                                and averager
``rot_valid``, ``rot_first``,              rotator to averager    ``1078 + j``
``rot_last``, ``rot_i``, ``rot_q``,
``rot_power``
``out_valid``, ``out_data``                averager to port       ``1086 + j``
=========================================  =====================  ===============================================

``fl_req`` and ``lg_req`` are one-cycle requests of the register file, each
answered by a one-cycle ``fl_ack`` or ``lg_ack`` with the read data, with one
request outstanding at a time. ``fl_addr`` selects a 32-bit floor word (two
bins) and ``lg_addr`` a 32-bit half of a log entry (entry ``lg_addr >> 1``,
upper half when ``lg_addr[0]`` is 1). A floor write is a read-modify-write of
the 128-bit macro word, so it takes two slots.

RTL freeze
----------

The RTL is frozen at commit b27b15f. The last changes before the freeze came
from the first layouts: the averager's 1/N products and the rotator's
coefficient products were split into three slices, the averager's scale was
copied once for each product, and the copies were moved onto the clock
branch of the products. Each change has its run record. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, and
is recorded with it.

Size
----

``LANES`` was set at the first synthesis. The flat synthesis of the whole
RTL gave 77,853 cells with ``LANES = 2`` and 68,216 with ``LANES = 1``
(9,712 and 8,466 um2 of standard cells), so ``LANES = 1`` comes nearest the
planned 50,000 placed cells and is the top's default. The planned size of
about 50,000 cells is corrected here to the measured one: after scan, spare
cells, taps, placement repair, the clock trees and hold repair, the final
layout holds 79,596 cells, taps included and fillers and macros left out
(run "Release build 3", the clean build of release 1.1; 81,924 in release
1.0). The units are larger than planned mainly because
every multiplier, the two 16-iteration CORDICs and the correlation lane are
pipelined for 1.0 GHz at the slow corner, and because ASAP7 full adders map
to three cells each.

=====================================  =========  ===========================
Unit                                   Planned    Synthesized alone (approx.)
=====================================  =========  ===========================
Input and noise mask                   4,000      9,800
Phase estimator, ``LANES = 1``         4,000      6,400
Replay control and buffers             3,000      4,400
Turnaround                             3,500      15,300
Rotator                                7,000      13,300
Averager and 1/N scaling               12,000     14,500
Registers, AXI4-Lite, log              2,500      800
=====================================  =========  ===========================

The unit figures come from synthesizing each unit alone for the slow corner
and are estimates. Flat synthesis merges and prunes across units.

Power
-----

Power is measured by sign-off over the testbench's window of sustained
input in the workload run (``test=workload``, seed 1, from the first
A-scan at 16,525 ns to the last output beat at 27,999 ns, as the bench
prints them) at the typical corner, with the final netlist's simulated
activity and parasitics extracted from the layout. The specification's
SRAM allowance of 6 mW for each 256x128 macro and 3 mW for the log
(81.0 mW) is added to the macros' Liberty power. The limit is 120 mW for
each revision. Releases 1.0 and 1.1 were judged over the whole run
(28,417 ns), which begins with about 16.5 us of reset and configuration in
which the block is idle.

===========================  ============  ============  ============  ============
Group, mW, window            Release 1.1   Release 1.1   Release 1.2   Release 1.2
                             base          stepping B    base          stepping B
===========================  ============  ============  ============  ============
Clock tree and clock gates   7.35          7.35          5.92          5.92
Registers                    8.71          8.68          7.83          7.80
Other standard cells         14.83         14.66         14.07         13.90
SRAM macros, Liberty         10.24         10.24         10.24         10.24
SRAM allowance               81.00         81.00         81.00         81.00
Total                        122.14        121.93        119.06        118.85
Whole run                    107.27        107.19        104.47        104.38
===========================  ============  ============  ============  ============

Release 1.1's figures are sign-off's on its final layouts (the build of
run "Release build 3", runs "Release 1.1, window power"), release 1.2's
on the final layouts of run "Release build 7" (runs "Release build 7,
base sign-off" and "Release build 7, stepping B sign-off" over the
window, "Release build 7, whole-run power" over the whole run). The
macros' share rests on the typical-only macro view and is an estimate.

Release 1.2 saves 3.1 mW on the base in the window with four changes, each taken
from a line of release 1.1's report (record "Power over the sustained
window"; the unit figures below are on the routed base of release
build 4, before its ECO passes):

* The register leaves of the core tree are BUFx12f in LVT instead of BUFx24
  in SLVT (Clock trees). The clock tree fell from 7.14 to 5.54 mW.
* The datapath registers that hold for many cycles are clock gated
  (Clock trees). The replay buffer's registers fell from 1.37 to 0.84 mW
  and the noise mask's from 0.97 to 0.58 mW.
* The averager's 1/N multipliers take a copy of the sums that loads only
  for a last repeat. The averager's other standard cells fell from 4.22
  to 2.82 mW.
* The clock ports stand at the middle of the north edge, which takes
  three repair buffers off the clock's way to the tree root.

The hold buffers that the new gated branches need take 0.40 mW of the
saving back (0.48 to 0.88 mW); on the final base of release build 7,
after three ECO passes, they draw 1.14 mW and the clock tree 5.78 mW. Leakage of the standard cells is about
0.25 mW at the typical corner, so threshold voltages do not matter for
this figure.

Floorplan
---------

The outline is a 2:1 rectangle with the long side from west to east, sized
for 54% utilization on the final layout: standard cells (taps and spare
cells included) and macros over the core. From the first synthesis
(8,904 um2 of cells with ``LANES = 1``) and a growth of 1.22 to the final
layout (scan flops 0.073 um2 larger each, spare cells, placement repair,
taps, the clock trees and hold buffers), the final cell area is about
10,860 um2 and the core ``(10,860 + 18,960) / 0.54 = 55,200 um2``.

==========================  ===========================================
Item                        Value
==========================  ===========================================
Die                         338.58 x 169.29 um
Core                        334.26 x 164.97 um, inset 2.16 um (whole
                            rows, sites and tracks)
Macro row                   14 macros along the south edge, flush with
                            the west and south core edges
Pair channel                8.01 um between the pin edges of a pair
Gap between pairs           7.34 um
Logic band                  about 80 um above the macro row
Macro halo                  1.08 um
==========================  ===========================================

The 14 macros stand in seven facing pairs. The west macro of each pair is
mirrored (MY) and the east one is not (R0), so their pins face the pair's
channel. From west to east the pairs are the floor table with the log, the
replay macros m0 of both sets, the replay macros m1 of both sets, and the
four accumulator pairs, ping and pong of the same word slot together. The
input stage's memories are therefore at the west end and the averager's at
the east end, under the logic that uses them. Input pins are on the west
edge and output pins on the east edge, both within the logic band. The
AXI4-Lite, clock, reset and scan pins are on the north edge. Signals are
routed on M2 to M7.

Supply grid
~~~~~~~~~~~

The drop limit is 2% of the 0.70 V typical supply, 14 mV on each rail. It
is shared as 9.0 mV for the M8 and M9 mesh and the bumps, 2.1 mV for the via
stacks, and 2.9 mV for the rails and ties. The first plan gave the mesh
7.0 mV and the rails and ties 4.9 mV. It was moved after the first share
analysis, in which the rails and ties needed only 2.0 mV after the clock
tree.

* Bumps: each rail is fed from its own 50 um grid of 16 um pads, kept 8 um
  clear of the die edges, so that every bump centre is at least 16 um from
  an edge. Rows of the two rails alternate 25 um apart, with VDD at
  ``(17.504 + 50i, 22.145 + 50j)`` and VSS at ``(21.075 + 50i, 47.145 +
  50j)`` um for i from 0 to 6 and j from 0 to 2, 21 bumps of each rail. The
  338.58 x 169.29 um die leaves 306.58 x 137.29 um for bump centres. Seven
  columns take 300 um and three rows of one rail with the other rail's rows
  between them take 125 um, so neither rail can gain a column or a row. A
  VSS bump stands one mesh slot (25/7 um) east of the VDD column, so that it
  falls on a VSS strap, and the pattern is centred on the die. The outermost
  bumps of both rails are then 17.5 or 21.1 um from the west and east edges,
  and 22.1 or 47.1 um from the south and north edges (VDD nearest the south
  edge, VSS nearest the north). Each bump is taken as nine feed points on
  the three M9 straps of its rail under the pad.
* Mesh: M8 (horizontal) and M9 (vertical) straps every 25/7 um, VDD and VSS
  alternating, so that each rail has a pitch of 50/7 um and every bump
  centre falls on a strap of its rail in both layers. The three straps of a
  rail under each row or column of its bumps are widened from 1.2 um, to
  1.6 um on M8 and to 1.5 um on M9. On M9 the straps of both rails widen
  side by side, and pdngen drops a strap that comes closer than about 2 um
  to one of the other net. Each rail has 9.6 um of M8 and 9.3 um of M9 in
  every 50 um.
* Via stacks: arrays from M5 to M8 at a cut pitch of 0.078 um and from M8
  to M9 at 0.114 um. The M5 to M8 arrays have at most seven rows of cuts,
  because the M6 pad of a stack under a full M8 strap would be wider than
  the 640 nm that the kit allows on M6. Most of a bump's current enters the
  macro row through the few stacks nearest its feed points, so the via
  share is met with more stacks over the macros rather than larger ones.
* Ties: M5 pairs 0.12 um wide at a pitch of 2.033 um in the band (the
  pair pitch of the macro row divided into 24: the fewest equal steps, from
  2.3 um down, whose ties clear every macro's halo by at least 0.1 um and
  leave no channel row more than 1.25 um from a tie of each supply), and a
  pair up the middle of every channel, with two more beside it. Up to
  release build 4 the ties were 0.216 um wide at a pitch of 4.07 um (12
  steps), which left rail stubs of up to 2.9 um between the last tie and a
  macro's halo. At 22 steps the outer ties of the narrower channels cleared
  the halos by 4 nm, pdngen dropped them, and stubs of 2.28 um remained.
  The ties now take 11.8% of M5 in the band, against 10.6%, and leave stubs
  of at most 1.2 um. Over each macro, M5 straps 0.504 um wide stand every
  0.695 um, VDD and VSS alternating, and are joined to its M4 supply pins
  and stacked to M8. They cover about 70% of M5 over the macro row.

The project's share analysis (``make ir-shares``) runs at the typical
corner, with every net at 0.5 toggles a cycle and the macros at 6 and 3 mW.
In the run "Bump pattern and macro straps" it read, in mV:

===============  ======  ======  ======  ==========  ==========
Share            Budget  VDD,    VSS,    VDD, after  VSS, after
                         placed  placed  the tree    the tree
===============  ======  ======  ======  ==========  ==========
Mesh and bumps   9.0     3.40    6.11    3.39        6.10
Via stacks       2.1     1.23    1.93    1.22        1.92
Rails and ties   2.9     10.65   6.50    1.91        1.98
Total            14.0    14.18   9.03    4.33        6.51
===============  ======  ======  ======  ==========  ==========

The placed database has no clock tree, so the averager's scale clock gate
(``u_scale_gate``) still drives its whole gated net, and the rails and ties
share, and on VDD the total, are over their budgets at that gate alone.
After the tree every share holds. The VSS shares are the larger because the
macro row, which draws most of the current, lies under two rows of VDD
bumps and one of VSS.

The routed layout put BUFx24 clock buffers at the ends of channel rows,
where the rail runs about 3 um from the channel's strap pair to the
macro's halo with no other feed: rails and ties read 4.48 mV on VDD and
2.95 mV on VSS there. The second ECO pass moves every clock buffer of a
channel row that lies on such a stub, outside the channel's strap pairs,
onto the nearest pair, on its own row or up to two rows above or below it. On the final layout of release 1.1 (run "Release build 3")
the shares read, in mV: mesh and bumps 4.47 and 6.21, via stacks 1.28 and
1.99, rails and ties 2.72 and 2.18, total 6.17 and 6.62 on VDD and VSS.
On the final base of release build 4, still with ties every 4.07 um, the
rails and ties read 3.20 mV on VDD and 3.37 mV on VSS, over their share,
at buffers and registers on the stubs beside the macros' halos (mesh and
bumps 4.46 and 6.23, via stacks 1.29 and 2.03, total 6.57 and 8.04 mV;
record "Release build 4: the base signed off, two own checks missed").
With the finer ties above, the routed base of release build 6, before
its ECO passes, read mesh and bumps 4.35 and 6.19, via stacks 1.30 and
2.01, rails and ties 1.56 and 1.77, total 5.99 and 7.05 mV (run "IR
shares, routed base of release build 6").

Clock trees
~~~~~~~~~~~

Both trees start at their ports, which stand together at the middle of the
north edge above the root of the register tree. The SRAM clock pins are
tapped about 50 ps ahead of the register leaves, so that the macros' 50 ps
input hold is met without buffer chains while their write and address paths
keep over 400 ps of setup slack. The ``axi_clk`` tree is built to the
insertion delay of the core tree, so that paths between the domains see
ordinary skew. Clock gates with a test enable on ``scan_en`` stop the
estimator, turnaround and averager registers when idle, every SRAM
outside its access cycles, and the datapath registers below in the cycles
where they hold.

Each of these gates is enabled by its registers' load condition, which the
registers no longer repeat, so they load on every edge of the gated clock.
None of the registers is reset. A gate sees the clock up to about 160 ps
before the registers that launch its enable, so at the slow corner, with
5% OCV and 30 ps of uncertainty, the enable has about 670 ps for its logic
and wire after the gate's setup and the register's clock-to-output. Every
new enable is a register output or one level of logic on register
outputs.

=========================================  =====  ========================================
Gate                                       Flops  Enable
=========================================  =====  ========================================
``u_replay.u_lower_gate``                  64     lower beat of a word arrives
``u_replay.g_write[m].u_word_gate``        137    upper beat of a word for macro ``m``
                                                  arrives (``m`` = 0, 1)
``u_replay.u_previous.g_macro[m]``         128    previous A-scan's read word for macro
``.u_entry_gate``                                 ``m`` arrives (``m`` = 0, 1)
``u_replay.u_previous.u_start_gate``       128    start word arrives
``u_replay.u_playback.u_entry_gate``       256    replayed read word arrives
``u_mask.g_entry[e].u_entry_gate``         64     stream word ``e`` of the floor table
                                                  arrives (``e`` = 0, 1)
``u_mask.u_return_gate``                   160    floor word of a register access arrives
``u_mask.u_request_gate``                  47     floor request of the register file
``u_estimator.u_window_gate``              22     ``beat_first``
``u_averager.u_operand_gate``              128    sums of a last repeat are formed
=========================================  =====  ========================================

The averager's 1/N products take their operands from a copy of the sums
behind ``u_operand_gate``, loaded in the same cycle as the sums themselves
but only for a last repeat. The multipliers' inputs therefore hold still in
the other repeats, whose products are never used, and the sums themselves
drive only the accumulator write word. The input stage's context queue
(96 flops) is left ungated, since its proof reads the unit on one clock.
The rotator's coefficients (56 flops) stay on the free tree: behind a gate
they were launched about 60 ps after the rotator's product registers,
which cost the products' paths 30 ps of setup at the slow corner for
0.07 mW.

The SRAMs' clock gates are held out of the tree while it is built. Each gate
is then placed at its SRAM's clock pin and fed from the tree net that passes
a buffer near it with an arrival about 50 ps plus the gate's delay ahead of
the register leaves at the fast corner. The gate's enable is launched by
registers on the leaves, up to about 160 ps after the gate's clock, and
must settle before the next rising edge at the gate, so it has the period
less that lead, the gate's setup and the clock-to-output of its register.
A chain of buffers at the root of the ``axi_clk`` tree brings its mean
leaf arrival up to that of ``core_clk``. In the first clock-tree run, with
a buffer at each SRAM clock pin in place of the gates, the core tree's mean
leaf arrival was 483 ps at the slow corner and 297 ps at the fast one, ten
of the 14 SRAMs were clocked 20 to 52 ps ahead of the mean, and the two at
the east end up to 43 ps behind it. Repair after the tree
added 3,042 hold buffers, 1,920 of them on scan shift paths and 74 at SRAM
pins, against the 2,000 that the plan allowed for hold.

The core tree is built from BUFx24 in SLVT above the register leaves and
BUFx12f in LVT at them, with up to 30 registers in a cluster within 60 um,
and the clock gates are ICGx4 in SLVT, clustered two at a time within
40 um. A leaf drives about 17 fF, where BUFx12f in LVT is as fast as BUFx24
in SLVT (22 against 25 ps at the typical corner) and takes 35 to 40% of
its internal energy in a cycle (2.9 against 8.1 fJ at the typical
corner). The tree builder balances the gated branches
against the free register tree only by its own estimate, so its delay
buffers are removed after the tree. Each branch (every clock gate, and the
free register tree) is then padded with BUFx4 stages up to the latest
branch, from the mean register arrival of each branch at the slow corner.
The averager's scale copies are clocked behind its scale gate, with the
products that they feed, because on the free register tree they were
clocked 96 ps later than the products' gated branch.

At the end of the tree step in the run "Clock tree design", the register
leaves of ``core_clk`` lie between 378 and 430 ps at the slow corner (spread
52.8 ps), and the registers at the ports within 25.2 ps of the mean
arrival. In the clean build of release 1.0 (run "Release build 2") the
project's clock report gives, at the slow corner, register leaves from
461.8 to 518.2 ps (spread 56.4 ps) after the tree and from 470.7 to
549.6 ps (spread 79.0 ps) at global route, with the port registers
within 31.7 and 34.7 ps of the mean arrival. On the routed layout the
same report gives a mean arrival of 412.0 ps at the slow corner, register
leaves from 392.6 to 447.6 ps (spread 54.9 ps) and the port registers
within 24.4 ps of the mean, as sign-off reads them, against 531 ps,
114 ps and 44.6 ps with the stock tree of the second layout. A leaf net whose
register clock pins exceeded 58 ps of slew at the slow corner after routing
was split by the first ECO pass: in that run one net,
``clknet_leaf_30_clk_regs``, gave 15 of its 30 loads to a copy of its
driver, and the worst clock pin reads 49.4 ps at the typical corner
against the 60 ps limit. Since release build 5 the threshold is 55 ps,
and the copy takes the half of the net's register and gate clock pins
nearest its slowest pin, placed at their centre. Taken as the slowest
half by slew, as before, those pins lay on both sides of the driver on
two nets of release build 4, and the worst clock pin read 59.2 ps at the
typical corner.

In release build 6 that rule left seven rotator flops of one net 55 to
64 um from its driver, and sign-off read 77.0 ps there at the typical
corner. The second ECO pass therefore reads every register leaf net on
the first pass's routed parasitics, and one whose register clock pins
still exceed 55 ps at the slow corner gets a further copy of its driver:
its register and gate clock pins are parted into two clusters by
location (two-means, seeded with the slowest pin and the pin farthest
from it), and the copy, fed from the driver's input, is placed at the
centroid of the slowest pin's cluster. This comes before the pass's
hold repair, which then works on the copies' arrivals. In release build
6 it took four nets (58.6 to 80.3 ps) and left every register leaf net
at 47.9 ps or less at the typical corner (own probe on the layout of
the resume at 130218a, whose split came after the hold repair).

With the SRAM clock gates (release 1.1, run "Release build 3"), the tree
step gives a mean leaf arrival of 427.0 ps, register leaves from 410.4 to
476.8 ps (spread 66.5 ps) and the port registers within 29.7 ps of the
mean, and global route 449.5 ps, 74.7 ps and 29.9 ps. Sign-off reads
428 ps, a spread of 46.7 ps and 24.5 ps on the routed layout, and the
worst clock pin 50.8 ps at the typical corner. The branch padding took 95
buffers against 219 in release 1.0.

In release 1.2 (run "Release build 4") 12 of the 184 register leaves went
back to BUFx24, and the 65 branches came from the tree builder between 304
and 426 ps at the slow corner. The tree step then gives a mean leaf
arrival of 439.9 ps, register leaves from 411.3 to 482.0 ps (spread
70.7 ps) and the port registers within 36.9 ps of the mean, and global
route 458.8 ps and a spread of 69.4 ps. Moving the clock ports took about
60 ps off the way to the root, but the latest gated branch, which hangs
from the gate tree below the root, came later than in release 1.1, and the
free register tree took seven padding stages (about 160 ps, 328 padding
buffers in all). The insertion aim of 400 ps is therefore missed at the
tree step. Tapping the register gates from the free tree, as the SRAM
gates are, would let the gated branches meet the free leaves without
padding the free tree, and is left for a later release.

On the routed final base of release 1.2 (run "Release build 7"), after
three ECO passes, sign-off and the project's clock report read a mean
register arrival of 390.9 ps at the slow corner, within the aim of
400 ps, register leaves from 359.0 to 446.6 ps (spread 87.7 ps, over the
aim of 60 ps), the port registers within 47.0 ps of the mean and the
worst register clock pin at 50.0 ps at the typical corner. The tree
holds 545 BUFx24 in SLVT in its upper levels, 172 BUFx12f in LVT and 16
BUFx24 in SLVT as register leaves, 7 BUFx24 copies of the first ECO
pass, 289 BUFx4 padding buffers, 22 delay buffers and 78 clock gates.

Release 1.3's base (run "Release build 8") was laid out again. The first
two ECO passes hang their copies of clock drivers on the nets that feed
the originals, and one upper net of the register tree, which also clocks
one spare flop directly, took four of them; that flop's clock pin read
96.8 ps at the typical corner. A fourth ECO pass gives each register
clock pin still over 55 ps at the slow corner a BUFx4 leaf of its own
beside the register (one, there). Sign-off then reads the worst register
clock pin at 43.9 ps at the typical corner, the port registers within
32.7 ps of the mean at the slow corner, and a mean register arrival of
340.9 ps there.

Scan
~~~~

Every flip-flop except the reset synchronizers' is a scan flop, in ten
chains stitched by placement in west-to-east strips. The ``core_clk`` flops
come first, and the 90 ``axi_clk`` flops stand at the end of chain 2 behind
a lockup latch. The ASAP7 scan flop has only an inverted output, so each
chain inverts once per flop: ``scan_out`` is ``scan_in`` delayed by the
chain's length, inverted when the length is odd. The project's own checks
on the final layout (run "Release build 3") counted 8,409 scan flops in
chains of 841 and 840 flops.
Spare cells are 2.6% of the cell area when they are created after global
placement: NAND2, NOR2, inverters, AOI22, OAI22, AO22 (the kit has no
MUX2), buffers and scan flops, in groups spread over the band with three
groups each at the phase register and at the STATUS register. Their inputs
are tied, and the spare flops are clocked and on the chains.
