Stockerau-AVG integration notes
===============================

Stockerau-AVG is delivered as a hard block with its GDS, LEF, Liberty views
at the slow and fast corners, the final netlist, SPEF and the SDC of each
mode. The chip carries two copies, one for each spectrometer camera. This
document lists what the chip must provide and what it can rely on.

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
arrive at the block's ports within 20 ps of each other at every corner. The
block's sign-off adds these 20 ps as setup and hold uncertainty on every path
between the two clocks, on top of the 30 ps (setup) and 8 ps (hold) of the
specification. A chip run that uses the block's Liberty view does not time
these internal paths, so the skew limit must be held by the chip's clock
tree.

In scan shift both clock ports carry the 100 MHz shift clock in phase.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous, active low, and each is
synchronized inside the block on its own clock. Both clocks must run while
either reset is asserted. Minimum lengths are 8 cycles of ``clk`` for
``rst_n`` and 4 cycles of ``s_axi_aclk`` for ``s_axi_aresetn``. Either reset
may be applied alone. The behaviour of each is given in the interface
document.

Pins
----

=======  ===============================================================
Edge     Pins
=======  ===============================================================
West     ``in_*``, within the logic band above the macro row
East     ``out_*``, within the logic band above the macro row
North    ``s_axi_*``, ``clk``, ``rst_n``, ``scan_*``
South    none (macro row)
=======  ===============================================================

The input ports budget 400 ps of outside delay, because the transform
partition is adjacent. The output ports budget 550 ps, because the volume
writer is across the die. The AXI4-Lite ports budget 1.0 ns on ``axi_clk``.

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

The chip must
provide this bump pattern over the block, or an equivalent feed, for the
block's 2% drop limit to hold. Any drop in the chip's own grid comes on top
and must be budgeted at the chip level.

Scan
----

The block has ten scan chains, ``scan_in[9:0]`` to ``scan_out[9:0]``,
balanced to within one flop. ``scan_mode`` must be held 0 and ``scan_en`` 0
in functional operation.
