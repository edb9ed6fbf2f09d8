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

The register leaves, without SRAMs and clock gates, at the midpoint of
their early and late arrivals::

    [INFO FLW-0968] slow: core_clk register leaves from 464.8 to 546.9 ps, spread 82.0 ps
    [INFO FLW-0968] slow: axi_clk register leaves from 499.5 to 503.2 ps, spread 3.8 ps
    [INFO FLW-0968] fast: core_clk register leaves from 283.6 to 345.2 ps, spread 61.6 ps
    [INFO FLW-0968] fast: axi_clk register leaves from 289.6 to 292.8 ps, spread 3.2 ps

Sign-off holds the registers on port paths to 30 ps of the mean, which the
``core_clk`` spread of 82 ps may break at the east and west edges. That is
the first thing to read on the routed layout.

The routed wires are longer than the placement estimate, and the setup
miss grew from -40 to -58 ps before repair. About 18 minutes of repair
brought it back only to -54 ps, on the same paths as before: the averager's
1/N products (``coherent_high``, ``coherent_low``, ``power_high`` and
``power_low``) behind the scale register. Repair by the tools has reached
its limit there, and the fix belongs in the RTL (a replicated scale
register, or the product split over one more stage).

Run times: pin access 3.9 min, routing 0.5 min, repair 17.8 min, 23.9 min
in all.

Detailed routing was started on this database with 6 threads and stopped
by hand in its second pass, for lack of time in the session. Its first pass
took 18 minutes and 31 GB::

    [INFO DRT-0199]   Number of violations = 17687.
    [INFO DRT-0267] cpu time = 01:43:45, elapsed time = 00:18:05, memory = 30626.21 (MB), peak = 31346.15 (MB)
        Completing 40% with 12539 violations.

Not checked: a finished detailed route, DRC, fill, the GDS, extracted
timing, and the whole sign-off run, none of which exists yet.
