First placement at 1.0 GHz
==========================

RTL of commit 61e55c3 (``LANES = 1``) through the flow of commit e1af060:
synthesis, the 2:1 floorplan with the macro row, the supply grid, scan swap,
spare cells and ten chains after global placement, repair at placement and
detailed placement, with 4 threads.

==========================  ========================================
Figure                      Value
==========================  ========================================
Cells placed                84,080 (3,075 spare cells)
Standard-cell area          10,293 um2
Core                        334.26 x 164.97 um, 55,143 um2
Utilization                 53.0% (cells, taps and macros)
Setup at slow, ideal clock  WNS -6.2 ps, TNS -30.1 ps
Hold at fast, ideal clock   -11.9 ps (before any hold repair)
Scan                        8,093 flops in 10 chains, 1 lockup latch
==========================  ========================================

From the flow's log::

    wns max -6.2
    tns max -30.1
    wns min -11.9
    [INFO FLW-0930] 84080 cells of 10293 um2, macros 18960 um2, core 55143 um2, utilization 53.0%

The slow-corner WNS is within 5% of the period, which is the target for
this stage. About nine endpoints fail, all in the averager's 1/N multiply
and the rotator's products. The worst path starts at the averager's scale
register, whose 37 loads take three buffer levels (230 ps) before the
partial products, and ends after 27 levels at the product register. The
scale register is to be replicated or the product split into three slices
before the clock tree is built.

Sign-off's early check on the placed database passed lock, placement (taps),
sdc, constrained and exceptions in both modes.

Not yet checked at this stage: the clock trees, hold after repair, routing,
and the static IR drop. An own estimate of the drop made at this stage read
4.3% on VDD and 5.0% on VSS and put the cause in the band's rails. The later
share analysis (Static IR drop by share of the budget) found that estimate
misread: its test of the mesh had written the old resistances back, and most
of its drop lay in the M8 and M9 mesh under an activity propagated from the
inputs that put adder cells at 30 times the average.
