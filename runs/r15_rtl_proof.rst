RTL proof on the synthesized netlist
====================================

The final sign-off left ``rtl`` open with 306 of 8,519 registers not proved
(16 differ, 290 unmatched), besides 91 that rested on random runs. Every
failing point lay behind a register that synthesis had merged into another
one or moved, which then had no partner in the RTL. The check accepts
registers that synthesis removes as constant, but not these. The causes, by
group of the check's ``points.txt``:

=====================================================  ======  ==============================================
Points                                                 Count   Cause
=====================================================  ======  ==============================================
Rotation CORDIC, x and y of iterations 1 and 2, z1     57      x0 constant, y0 one sign bit in 17 copies,
                                                               iteration 1 fixed by the sign of t, z0[16]
                                                               equal to z0[15]
Vectoring CORDIC, z of iterations 2 and 3              27      z1 and z2 are a half turn and fixed angles,
                                                               with bits that repeat one turn direction
Averager scale copies                                  102     ``memory_dff`` took ``repeat_index[3:1]`` into
                                                               the 1/N table's read port, leaving 17 flops
                                                               (``scale_table``) behind the table
Estimator ``re_e``, ``im_e``, ``inside_c``             67      the mask's and reader's valid registers merged
                                                               into the estimator's ``stage_valid``
Reader ``prev_data``                                   32      ``take_index`` merged with ``index_stage``
Mask ``shift_stage``, ``index_stage``                  5       ``shift_stage[0]`` had the next state of
                                                               ``held_shift``, ``index_stage[0][0]`` merged
Rotator real and imag, low and middle, bits 23, 24     16      24-bit registers of 23-bit products repeat
                                                               the sign bit
=====================================================  ======  ==============================================

The fixes: the first CORDIC iterations register their turn directions, and
the next iteration forms x and y (rotation, from iteration 2) or z
(vectoring, from iteration 4) from them with the same arithmetic. Both
modules were proved equal to their former versions at the outputs (Yosys
miter and ``sat`` over 20 cycles from a filled pipeline). The first z of the
rotation keeps 16 bits. The rotator's products have their own width. The
mask drops ``shift_stage[0]``, and the repeated beat markers of the mask and
the reader carry keep attributes. Synthesis runs with ``-nordff``. The
pipeline stages and the latency are unchanged.

``signoff run build/rtl_synth.toml --only rtl``, a copy of the configuration
whose odb is the flow's ``1_synth.odb``, on the synthesis of 41e083e::

    PASS  rtl          6 of 6 items passed, 55 s
    pass registers 8307 of 8307 registers' next states proved equal to the RTL

===========================  =========================  =========================
Figure                       Final layout, before       Synthesized netlist, after
===========================  =========================  =========================
Registers not proved         306 of 8,519               0 of 8,307
Undecided (random runs)      91                         0
Run time of the check        1,720 s                    55 s
Synthesized cells, area      71,018, 8,782 um2          70,322, 8,679 um2
===========================  =========================  =========================

On the new RTL the bench, coverage and mutants pass (latency 1,086 cycles,
A-scan 1,040 cycles), with the same four survivors as before.

OpenSTA on the two synthesized netlists (slow corner, ideal clocks, no
placement or repair) gives the changed stages ample slack: +715 ps into x
and y of rotation iteration 2 (+139 ps before), +646 ps into z of vectoring
iteration 4, and +640 ps into the scale copies (+652 ps before). The worst
path of both netlists runs through the averager's coherent multipliers,
whose RTL did not change: -143.7 ps and -6.33 ns TNS against -84.9 ps and
-2.44 ns before, because ABC maps the flat design differently. Placement
and repair removed the earlier deficit, and the layout will show whether
they remove this one.

Not run here: the check on a layout of this RTL, and the gate-level
simulation. Constant bits that remain in the CORDICs (bit 0 of z, the two
zero bits of the first z values and of ``x_folded``) are removed by
synthesis and accepted by the check.
