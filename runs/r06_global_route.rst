First global route
==================

The database of the clock tree run (Clock trees and repair after the tree)
was routed globally on M2 to M7
with the platform's 25% adjustment on every layer, then repaired for slew,
setup and hold with global-route parasitics at both corners, with 5
threads.

The router needed four extra iterations to clear the overflow of its first
pass and ended without any, so the congestion map shows no overflowed edge
and nothing had to be moved away from the channel mouths::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1024974        222842           21.74%             0 /  0 /  0
    M3             1232749        238336           19.33%             0 /  0 /  0
    M4             1010444         76163            7.54%             0 /  0 /  0
    Total          6357553        664357           10.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 498290 um

Repair then added 403 buffers, resized 2,158 cells (1,681 of them to a
faster Vt) and inserted 269 hold buffers::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 269 hold buffers.
    [INFO FLW-0966] slow: mean leaf arrival core_clk 504.2 ps, axi_clk 501.5 ps, SRAM clocks -55.0 to 43.2 ps from the core leaves
    [INFO FLW-0967] slow: setup WNS -54.2 ps TNS -1324.6 ps, hold WNS 13.8 ps TNS 0.0 ps
    [INFO FLW-0966] fast: mean leaf arrival core_clk 312.5 ps, axi_clk 291.1 ps, SRAM clocks -37.4 to 40.1 ps from the core leaves
    [INFO FLW-0967] fast: setup WNS 271.9 ps TNS 0.0 ps, hold WNS 9.8 ps TNS 0.0 ps

=========================  =====================  ==================
Figure                     After the tree         After global route
=========================  =====================  ==================
Overflow                   -                      0
Setup WNS at slow (ps)     -40.4                  -54.2
Setup TNS at slow (ps)     -960.1                 -1,324.6
Hold WNS at fast (ps)      2.8                    9.8
Cells (taps included)      88,371                 89,049
Cell area (um2)            10,780                 10,856
SLVT share of the cells    13.1%                  14.7%
=========================  =====================  ==================

With the macros, the cells fill 54.1% of the core.

The routed wires are longer than the placement estimate, and the setup
miss grew from -40 to -58 ps before repair. About 18 minutes of repair
brought it back only to -54 ps, on the same paths as before: the averager's
1/N products (``coherent_high``, ``coherent_low``, ``power_high`` and
``power_low``) behind the scale register. Repair by the tools has reached
its limit there, and the fix belongs in the RTL (a replicated scale
register, or the product split over one more stage).

Run times: pin access 3.9 min, routing 0.5 min, repair 17.8 min, 23.9 min
in all.

Not checked: detailed routing, DRC, extracted timing and everything after.
