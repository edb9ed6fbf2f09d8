Stockerau-AVG interface
=======================

This document gives what is seen at the ports and registers of Stockerau-AVG,
for integration and verification. The function and the arithmetic are in the
Stockerau-AVG specification.

Ports
-----

=====================  =====  ====  ==========  =====================================================
Port                   Width  Dir   Clock       Function
=====================  =====  ====  ==========  =====================================================
``clk``                1      in                core clock, 1.0 GHz
``rst_n``              1      in    async       core reset, active low
``in_valid``           1      in    core_clk    a beat is on ``in_data``
``in_first``           1      in    core_clk    first beat of an A-scan (bins 0 and 1)
``in_last_repeat``     1      in    core_clk    this A-scan closes its position; sampled with ``in_first``
``in_data``            64     in    core_clk    bins ``2b`` in [31:0] and ``2b+1`` in [63:32]; each bin
                                                I in the lower and Q in the upper 16 bits
``out_valid``          1      out   core_clk    an averaged beat is on ``out_data``
``out_data``           96     out   core_clk    bins ``2j`` in [47:0] and ``2j+1`` in [95:48]; each bin
                                                coherent I [15:0], coherent Q [31:16], incoherent [47:32]
``s_axi_aclk``         1      in                AXI4-Lite clock, ``clk`` divided by 2
``s_axi_aresetn``      1      in    async       AXI4-Lite reset, active low; assert it with the
                                                AXI input timing for the first-edge clear
``s_axi_aw*``          16     in/o  axi_clk     ``awvalid``, ``awready``, ``awaddr[13:0]``
``s_axi_w*``           38     in/o  axi_clk     ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``           4      in/o  axi_clk     ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``          16     in/o  axi_clk     ``arvalid``, ``arready``, ``araddr[13:0]``
``s_axi_r*``           36     in/o  axi_clk     ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``scan_en``            1      in    both        scan shift enable; 0 in functional mode
``scan_mode``          1      in    static      scan test mode; 0 in functional mode
``scan_in``            10     in    both        scan chain inputs
``scan_out``           10     out   both        scan chain outputs
=====================  =====  ====  ==========  =====================================================

Neither data interface has back-pressure. The input and output are
valid-only: a beat is transferred in every cycle in which its valid is high.

Input stream
~~~~~~~~~~~~

An A-scan is 1,024 beats on consecutive cycles, the first marked by
``in_first``. Starts must be at least 1,040 cycles apart. ``in_first`` and
``in_last_repeat`` are read only when ``in_valid`` is high, and
``in_last_repeat`` only with ``in_first``. Beats are accepted only while
CTRL.ENABLE is 1 at the first beat of their A-scan. The handling of framing
errors is given in the specification.

Output stream
~~~~~~~~~~~~~

At the last repeat of each position the block sends one burst of 1,024 beats
on consecutive cycles. Its first beat is on the port exactly 1,086 cycles
after the first beat of that repeat was on the input port. Between bursts
``out_valid`` is low and ``out_data`` holds no defined value. A framing
error can shorten or empty a burst, or close a position at an earlier
A-scan (specification, Framing errors).

Registers
---------

The AXI4-Lite slave decodes 14 address bits and ignores ``addr[1:0]``. Every
register is 32 bits wide. ``wstrb`` selects the bytes written, in the
registers and in the floor table alike.

=========  ===========  ======  ===========  =================================================
Address    Name         Access  Reset        Fields
=========  ===========  ======  ===========  =================================================
0x0000     ID           RO      0xA5C7_0001  [31:16] block code 0xA5C7, [11:8] stepping
                                             (0 for A, 1 for B), [1:0] ``LANES``.
                                             Stepping B reads 0xA5C7_0101
0x0004     CTRL         RW      0            [0] ENABLE, [1] PHASE_RESET
0x0008     STATUS       RW1C    0            [0] FRAMING, [1] REPEAT_OVERFLOW,
                                             [2] INCOH_SAT (stepping B; reads 0 in A),
                                             [3] QUEUE_OVERFLOW
0x000C     WINDOW       RW      0x07FF_0000  [10:0] FIRST, [26:16] LAST
0x0010     SHIFTS       RW      0            [3:0] FLOOR_SHIFT, [11:8] POWER_SHIFT
0x0014     LOG_NEXT     RO      0            [7:0] index of the next log entry to be written
0x1000     FLOOR        RW      none         word ``i`` (0 to 1023): floor of bin ``2i`` in
 - 0x1FFF                                    [15:0], of bin ``2i+1`` in [31:16]
0x2000     LOG          RO      none         entry ``e`` (0 to 255): bits [31:0] at
 - 0x27FF                                    0x2000 + 8e, bits [63:32] at 0x2004 + 8e
=========  ===========  ======  ===========  =================================================

Bits not listed read 0 and ignore writes. Other addresses read 0 and ignore
writes, with an OKAY response.

CTRL.PHASE_RESET: writing 1 makes the next accepted A-scan a phase reference.
The bit reads 1 until that A-scan has started. Writing 0 has no effect. A
write of 1 in the cycle in which an A-scan takes the request leaves the bit
set.

STATUS.REPEAT_OVERFLOW is set when the 16th repeat of a position carries no
last-repeat mark. The 16th repeat still closes the position.

STATUS: each bit is set by its event and cleared by writing 1 to it. A
register write acts in the first ``clk`` cycle after the ``s_axi_aclk`` edge
that accepts it. An event in the same cycle as the clearing write leaves the
bit set. With cycle 0 as the cycle in which the named beat or idle cycle is on
the input port, FRAMING is set in cycle 2 after the stray beat, the first beat
that makes the error, or the first idle cycle of a gap. REPEAT_OVERFLOW is set
in cycle 2 of the 16th repeat, and QUEUE_OVERFLOW in cycle 1 after the merged
first beat.

STATUS.INCOH_SAT (stepping B) is set when the incoherent sum of either bin of
a replayed beat saturates as it is written (``S + T >= 2^22``, see the
specification's Averaging section). The sums of replay beat ``j`` are written
in cycle 1,082 + ``j`` of their A-scan, counted from its first beat on the
input port, so a clearing write accepted on the edge that ends cycle
1,081 + ``j`` meets the event of beat ``j``, and the bit stays set. The core
reset clears the bit, also against an event in the same cycle. An AXI reset
alone leaves it as it is.

Log entry
~~~~~~~~~

One entry is written for every accepted A-scan, at index LOG_NEXT, which then
increments modulo 256.

========  ================  ===================================================
Bits      Field             Meaning
========  ================  ===================================================
[15:0]    ``phase``         running phase after this A-scan, 2^16 units a turn
[31:16]   ``step``          phase step of this A-scan
[48:32]   ``magnitude``     CORDIC magnitude mantissa ``m``
[53:49]   ``exponent``      normalization shift ``e``
[54]      ``phase_ref``     context bit
[55]      ``first_repeat``  context bit
[56]      ``last_repeat``   context bit
[60:57]   ``repeat_index``  context field
[61]      ``framing``       context bit
[63:62]   0
========  ================  ===================================================

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave serves one access at a time. AWREADY and WREADY are high while the
slave is idle and ARREADY is low. ARREADY rises in the cycle after ARVALID
is seen without AWVALID or WVALID, so a read takes one cycle more than a
write. AWREADY and WREADY are low in the cycle in which ARREADY is high, and
a write begun in that cycle is served after that read. A write needs both
its address and its data, which may arrive in either order or together. A
write counts as begun as soon as either of its channels is offered, and a
write begun in any other cycle is served before a waiting read, also when
the read was offered first while the slave was busy. An access is accepted
when its last channel is taken. Each access completes with its response
before the next one is accepted. A response is held unchanged until the
master takes it.

``bresp`` and ``rresp`` are OKAY (0) except in these cases, which give SLVERR
(2) and read data 0:

* the access is accepted on the ``axi_clk`` edge where the core reset is first
  seen, or the core reset is seen before the core has acknowledged it. The
  ready signals are low while the core is in reset, so this happens only for
  an access accepted just before. An acknowledge seen on the same edge as the
  reset gives OKAY.

If one channel of a write was taken before a core reset, the other waits for
the reset to end, and the write then completes with OKAY. Writes to the LOG
window are ignored with OKAY. ``bresp``, ``rresp`` and ``rdata`` hold no
defined value while ``bvalid`` or ``rvalid`` is low.

Outcome where requests meet
---------------------------

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
Register write during a burst                      The running A-scan keeps its context. The new
                                                   value applies from the next A-scan that starts
                                                   after the write response.
CTRL.ENABLE cleared during a burst                 The running A-scan completes and is averaged.
                                                   Later first beats are ignored.
Floor write to bins 0 to 7 in an input gap         Applies to an A-scan whose first beat comes at
                                                   least 2 cycles after the write response.
Floor write to other bins during a burst           Applies to the running A-scan if it lands before
                                                   the stream reads that word, otherwise from the
                                                   next. The order is free.
Log read of the entry being written                Returns the old or the new entry. Reading an
                                                   entry as two words is not atomic.
Read and write at the same time                    The write is served first, unless it begins
                                                   in the cycle in which ARREADY is high (AXI4-Lite
                                                   behaviour).
STATUS event and its clearing write in one cycle   The bit stays set.
Core reset and INCOH_SAT                           Cleared, also against an event in the same
                                                   cycle. A replay that the reset cuts sets it
                                                   no more.
AXI reset and INCOH_SAT                            Kept. A clearing write that the reset cuts
                                                   may or may not clear it.
Core reset alone                                   Ready signals fall before the core enters reset.
                                                   An access not yet acknowledged completes with
                                                   SLVERR. A floor write that the core had begun
                                                   may still land. A response already presented
                                                   is held until taken. Input beats are ignored
                                                   and ``out_valid`` stays low until the reset
                                                   ends. Configuration, repeat count, running
                                                   phase and log index return to their reset
                                                   values.
AXI reset alone                                    BVALID, RVALID and the ready signals are low
                                                   from the first ``s_axi_aclk`` edge that samples
                                                   ``s_axi_aresetn`` low, and no response rises
                                                   during the reset. The slave returns to idle and
                                                   drops its request. An access in flight may or
                                                   may not take effect in the core. The core keeps
                                                   its configuration and keeps averaging.
Both resets together                               Both of the above.
First access after a reset ends                    Served normally.
Framing error                                      See the specification, Framing errors.
=================================================  ==============================================
