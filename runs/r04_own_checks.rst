Own checks seen to fail
=======================

The project's floorplan and scan check (``make check-floorplan-placed``)
passed with 17 of 17 items on the globally placed database of a CI run in a
fresh clone of commit e20ed4c. On a copy of a globally placed database of
the same flow with ``u_acc_pong_2`` turned to MY it failed and exited 1::

    FAIL macro_orientation: wrong: {u_averager.u_acc_pong_2.u_ram MY}
    FAIL macro_channels: pin channels -8.708 8.012 um
    FAIL macro_gaps: between pairs 24.064 7.344 um
    FAIL keepouts: halo 1.08 x 1.08 um, 316 inside, ...
    check_floorplan: 13 passed, 4 failed

Before the first placement of the full RTL, the check had also failed on
spare cells at 3.25% of the cell area, over its 3% ceiling, which led to the
spare share of 2.6% at creation.

The scan shift simulation (``make scan-shift-sim``) was seen to fail on a
development netlist of the same size (about 66,000 cells, ten chains), in
which one scan input was reconnected to skip a flop::

    chain 4: ... 110 wrong ... shifts as 173 flops

It has not yet been run on the full design's final netlist, which does not
exist yet.

The four-state simulation (``make four-state``, Icarus on the RTL) passed
with both resets at their minimum lengths. Run with ``+no_reset``, so that
neither reset is applied, it failed and exited 1::

    four_state_sim: FAIL, 61 checks with unknown values
