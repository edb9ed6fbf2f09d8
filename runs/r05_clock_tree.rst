Clock trees and repair after the tree
=====================================

The placement was run again from the floorplan, because the spare share had
changed to 2.6% and the flow now times with its own SDC, in which
``scan_en`` is free and ``scan_mode`` is held at 0. The clock trees were
then built with BUFx12 in LVT. Before the tree is built, the SRAM clock
pins are taken off the sinks. Afterwards each SRAM gets a BUFx4 of its own,
fed from the tree net that passes a buffer near it with an arrival about
50 ps ahead of the register leaves at the fast corner. A chain of BUFx4 at
the root of the ``axi_clk`` tree brings its mean leaf arrival up to the core
tree's. Setup and hold were then repaired at the slow and fast corners with
a 10 ps hold margin, with 6 threads.

The first tries failed in three ways, each fixed in the scripts:

* Joined straight to upper tree nets, the SRAM pins (25 fF each) slowed
  whole subtrees. The latest register leaf moved from 553 to 738 ps, and
  hold before repair fell to -312 ps at the slow corner. Each SRAM now has
  its own buffer.
* The first stage of the ``axi_clk`` chain also drives the long wire to the
  tree faster, so its step (about 11 ps) understated the 24 ps of a further
  stage, and 37 stages overshot the core tree by 490 ps. The step is now
  taken from the second stage.
* With ``scan_en`` free, its paths to the clock gates' SE pins were timed
  at 1 GHz and failed by 130 ps. The flow SDC gives them the 10 ns of one
  shift cycle by multicycle paths, counted in the capturing clock's cycles.
  A first version counted the ``axi_clk`` hold in ``core_clk`` cycles and
  showed -3.8 ns of hold at placement.

From the clock tree step's log::

    [INFO FLW-0955] axi_clk delayed by 17 buffers, -2.9 ps short of core_clk at the slow corner
    [INFO RSZ-0032] Inserted 3042 hold buffers.
    [INFO FLW-0966] slow: mean leaf arrival core_clk 482.8 ps, axi_clk 491.2 ps, SRAM clocks -52.1 to 39.3 ps from the core leaves
    [INFO FLW-0967] slow: setup WNS -40.4 ps TNS -960.1 ps, hold WNS 15.0 ps TNS 0.0 ps
    [INFO FLW-0966] fast: mean leaf arrival core_clk 296.9 ps, axi_clk 285.1 ps, SRAM clocks -35.8 to 35.6 ps from the core leaves
    [INFO FLW-0967] fast: setup WNS 248.9 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps

=====================================  ====================  ====================
Figure                                 Placed, ideal clocks  After tree and repair
=====================================  ====================  ====================
Cells (taps included)                  83,539                88,371
Setup WNS / TNS at slow (ps)           -3.9 / -33.0          -40.4 / -960.1
Hold WNS at fast (ps)                  -11.2                 2.8
core_clk mean leaf, slow / fast (ps)   -                     482.8 / 296.9
axi_clk mean leaf, slow / fast (ps)    -                     491.2 / 285.1
core_clk latency, slow (ps)            -                     404 to 559
axi_clk latency, slow (ps)             -                     460 to 522
=====================================  ====================  ====================

The latencies are the early and late extremes of ``report_clock_latency``,
with the 5% derates, and the ``core_clk`` range includes the SRAM pins. The
spread of the register leaves alone is given in the record of the first
global route.

Of the 3,042 hold buffers, 1,920 end at scan inputs (SI), 74 directly at
SRAM pins, 112 at flop D pins and the rest at the inputs of other cells,
mostly behind the input ports. The plan's allowance for hold buffers was
2,000, and the scan shift paths take most of it. The SRAM taps keep the
SRAM inputs nearly free of hold buffers, as intended (design review, R9).

Ten of the fourteen SRAM clocks arrive 20 to 52 ps ahead of the leaves.
The SRAMs at the east end of the accumulator row (``u_acc_ping_3``,
``u_acc_pong_3``) had no tree net of the right arrival within 60 um and are
fed over 145 um, so they arrive up to 39 ps after the mean leaf.

The setup misses are all in the averager's 1/N multiply: the worst path
starts at ``u_averager.scale[12]``, fans out through three buffers to the
partial products and ends after 27 levels at ``coherent_high[89]``. This is
the RTL cause noted at placement. The scale register has to be replicated
or the product split into slices; the flow was not pushed further on it.

Run times with 6 threads: synthesis 3.5 min, floorplan 1.1 min, placement
10.7 min, clock tree 11.6 min, of which 8.8 min for repair.

Not checked at this stage: clock-pin slew against the 60 ps limit, and the
port skew at the port registers, which sign-off measures on the routed
layout.
