Products split and scale copies
===============================

The first global route missed setup by 54.2 ps on the averager's 1/N
products. Its worst path started at the single ``scale`` register, passed
four buffers of a fanout tree (128 ps) and then a 21 x 10 bit multiplier
with its Booth encoder, 27 levels in all::

    Startpoint: u_averager.scale[10]$_DFFE_PP_
    Endpoint: u_averager.coherent_high[59]$_DFF_P_
      546.8  clock network delay (propagated)
      621.4 v u_averager.scale[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      749.5 v rebuffer21900/A (BUFx12f_ASAP7_75t_SL)
     1483.2   data arrival time
      475.2   clock network delay (propagated), capture
      -54.2   slack (VIOLATED)

The RTL of dfcff31 gives each of the six products its own copy of the scale
and splits the scale into 6-, 6- and 5-bit parts, so that each multiplier
takes at most 21 x 7 bits. The partial products are added in the next stage
as before, so the latency stays at 1,086 cycles. The rotator's 16 x 10
products then led placement with -50.5 ps at ideal clocks (from the beat
register through about 30 levels), and b882952 splits its coefficients the
same way. Placement repair now works to a 40 ps margin and the later repairs
to 10 ps (27374c8), because the first pass lost 36 ps to the tree and 14 ps
to the global-route wires on paths that placement had met with none. The
tree builder also balances levels across the clock gates.

================================  ===================  ===================
Figure (slow corner)              First global route   Run of 27374c8
================================  ===================  ===================
Synthesized cells                 68,582               70,663
Placement, before repair (ps)     -                    -26.2
Placement, after repair (ps)      -3.9                 +40.0
After the tree, WNS / TNS (ps)    -40.4 / -960.1       -39.9 / -210.1
After global route, WNS / TNS     -54.2 / -1,324.6     -59.0 / -551.4
Failing endpoints at global route -                    42
core_clk register leaf spread     82.0 ps              97.3 ps
Hold at fast after global route   9.8 ps               9.9 ps
================================  ===================  ===================

Total negative slack fell by more than half, but the worst path did not
move. Of the 33 worst failing paths at global route, 25 start at the new
scale copies. The copies sat on the free ``core_clk`` register tree, whose
leaves there arrived at 644 ps, while the products are captured behind the
averager's scale clock gate, whose branch arrived at 548 ps at the slow
corner (placement parasitics, after the tree)::

    Startpoint: u_averager.coherent_product[0].scale_high[1]$_DFFE_PP_
      643.5 ^ clkbuf_leaf_277_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1547.3 ^ clkbuf_leaf_54_u_averager.scale_clk/Y (BUFx12_ASAP7_75t_L)

So 96 ps of the path went to clock skew between the two branches. The RTL
of the next run clocks the scale copies by the scale gate, which now also
opens on the context load, so that launch and capture share one branch. The
remaining failures start at the accumulator sums (-21 ps, behind the
accumulate gate) and at the rotator's beat register (-19 ps).

The run of 27374c8 was routed and signed off as well, as a fallback with
the RTL of that commit.
