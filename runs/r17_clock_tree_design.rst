Clock tree design
=================

The clock trees were built again on the placement of the second layout
(bcae12a), with the flow of b70d6f3, its ``make cts`` and 4 threads, and
measured by the project's clock report (``flow/scripts/clock_report.tcl``)
at the end of the tree step. The report now also gives the registers on
port paths against the mean arrival of their own clock.

Cause
-----

The ``clk`` port sits at the north-east corner of the die, about 280 um
from the centre of the registers, where the tree builder starts its H-tree.
Three wire buffers carry the clock to that root, which it reaches after
about 160 ps at the slow corner. The tree builder also puts the 53 clock
gates on a tree of its own, in clusters of four within 168 um, about 390 um
of wire for each gate. It balances that tree against the free register
tree with 32 delay buffers, five of them at the root of the free tree,
from its own estimate of the gated branches. The gated registers then
arrived at 479 to 549 ps and the free ones at 525 to 591 ps. The
``-balance_levels`` option of the flow is obsolete in this OpenROAD
(``CTS-0132``) and did nothing. Every gate was an ICGx1 in RVT, driving
gated trees of up to 922 registers (the averager's scale gate).

Design
------

* Clock buffers are BUFx24 in SLVT, and register clusters hold up to 30
  sinks within 60 um.
* Clock gates are clustered two at a time within 40 um, and swapped for
  ICGx4 in SLVT before the tree is built.
* After the tree, its delay buffers are removed, and each branch (every
  clock gate, and the free register tree) is padded with BUFx4 stages up to
  the latest branch, from the mean register arrival of each branch at the
  slow corner (``flow/scripts/clock_branch_balance.tcl``). One stage on the
  earliest branch gives the step (22.9 ps). The rest are padded short
  rather than over, and topped up once.
* The SRAM taps and the ``axi_clk`` delay chain are kept. The SRAM taps now
  go in ahead of the padding, which then counts their loads on the tree.
  With the taps after the padding (a978d79), the latest register leaf came
  at 438.7 ps, the SRAM clocks at -30.6 to 37.0 ps from the mean, and repair
  added 4,080 cells.

From the tree step's log::

    [INFO FLW-0956] 11 delay buffers of the tree builder removed, 54 branches from 352.0 to 407.7 ps
    [INFO FLW-0958] 68 padding buffers of 22.9 ps, branches now from 394.0 to 417.0 ps at the slow corner
    [INFO FLW-0960] post-tree repair added 3559 cells
    [INFO FLW-0966] slow: mean leaf arrival core_clk 403.7 ps, axi_clk 410.9 ps, SRAM clocks -41.3 to 11.5 ps from the core leaves
    [INFO FLW-0968] slow: core_clk register leaves from 377.5 to 430.2 ps, spread 52.8 ps
    [INFO FLW-0969] slow: 289 port registers, the furthest -25.2 ps from its clock's mean (u_replay.write_word[63]$_DFFE_PP_)

Results
-------

Both columns start from the same placement. The stock tree's figures are
from the tree step of the second layout, and its port registers were
measured on that database with the present clock report.

====================================  ==================  ==================
Figure (slow corner, fast in          Stock tree          Designed tree
brackets)                             (BUFx12 LVT)        (BUFx24 SLVT)
====================================  ==================  ==================
Mean register arrival (ps)            524.2 (320.2)       403.7 (274.7)
Latest register leaf (ps)             591.3 (356.5)       430.2 (299.0)
Register leaf spread (ps)             112.2 (60.3)        52.8 (46.8)
Port registers from the mean (ps)     43.5 (35.0)         25.2 (21.5)
SRAM clocks from the mean (ps)        -42.4 to 29.1       -41.3 to 11.5
Setup WNS after repair (ps)           +6.2                +10.4
Hold WNS after repair (ps)            -5.0 (-23.1)        +14.3 (+9.5)
Cells added by post-tree repair       3,339               3,559
Cells, taps included                  89,209              88,686
Cell area, taps included (um2)        10,970              11,003
====================================  ==================  ==================

The register spread (aim 60 ps) and the port registers (aim 30 ps) are
met. The latest register leaf misses the aim of 400 ps by 30 ps. The wire
from the port in the north-east corner to the root of the tree takes about
160 ps of it (measured on a tree of BUFx12 in SLVT), and the trunks that
were tried to shorten it did no better (below).

Repair after the tree added 220 more cells than with the stock tree, but
it now ends with hold met at both corners. With the stock tree it stopped
at -23.1 ps at the fast corner (``RSZ-0064``), which left the rest to the
global-route repair and the hold ECO. The 68 padding buffers and the ICGx4
gates are counted in the cell area.

Global route
------------

One global route (``make global-route``, 14 minutes on 4 threads) ended
with no overflow, setup at +8.4 ps and hold at +16.9 ps (SS) and +9.9 ps
(FF), after 201 repair buffers and 97 hold buffers. On the routed clock
wires the tree opened up again::

    [INFO FLW-0968] slow: core_clk register leaves from 384.3 to 460.6 ps, spread 76.3 ps
    [INFO FLW-0969] slow: 289 port registers, the furthest -34.4 ps from its clock's mean (u_replay.u_playback.entry[35]$_DFFE_PP_)

The padding is sized on the placement estimate of the clock wires (M5), and
the global routes differ from it. With the stock
tree the spread was 114.0 ps at the same stage. Neither the spread nor the
port registers meet their aims there, so the padding has to be measured
again on the global routes (or sized with margin) before sign-off can pass
the port skew.

Tried and dropped
-----------------

* A trunk from the port westward along the band, with a tap at the centre
  of the sinks of each of 6 or 12 columns, and the clock gates on a feed of
  their own. The latest branch still came at 471 to 474 ps before padding:
  each trunk net also carried the long wires to the taps of its columns
  (35 fF, up to 80 ps a stage), and the gates arrived at about 370 ps.
* A chain of BUFx24 from the port to the centre of the sinks, in place of
  the wire buffers of the tree builder: branches from 370 to 494 ps.
* ``-no_insertion_delay``: the free registers came at 334 to 375 ps and the
  gated ones at up to 499 ps.

Not checked
-----------

Global routing, clock-pin slew against the 60 ps limit and the port skew
of sign-off on a routed layout were not run with the new tree.
