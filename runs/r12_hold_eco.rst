Hold ECO
========

Sign-off of the second layout (``-D variant=base``, run "Sign-off of the
second layout") met setup in every mode and corner, and missed hold at the
input ports and on a few paths between the clocks::

    fail hold/func/SS: -0.024625 ns (at least 0), in_data[33] to u_input.beat_data[33]$_DFF_P_/D; 16 of 18668 endpoints miss, by 0.143 ns in all
    fail hold/func/TT: -0.02218 ns (at least 0), in_data[33] to u_input.beat_data[33]$_DFF_P_/D; 60 of 18668 endpoints miss, by 0.3656 ns in all
    fail hold/func/FF: -0.0242 ns (at least 0), in_data[33] to u_input.beat_data[33]$_DFF_P_/D; 172 of 18668 endpoints miss, by 1.26 ns in all

The flow had met these paths by 10 ps at global route. The input budgets
count from the mean clock arrival of the final tree, and the extracted wires
differ from the global-route estimate, so the margin was used up after
detailed routing. ``make eco`` repairs hold on the routed database, with the
parasitics extracted from it and the constraints read against the final
tree, in the way sign-off reads them. The extracted timing of the session
agreed with sign-off's (setup -43.5 ps on the first layout in both).

The repair added 707 buffers and brought hold from -23.5 to +10.0 ps at the
flow's corners, and setup from +1.4 to +2.6 ps::

    worst slack max 1.4
    worst slack min -23.5
    [INFO FLW-0970] ECO added 707 cells
    worst slack max 2.6
    worst slack min 10.0

Three ways of routing the change were tried, two of them on the first
layout:

* Global routes made incrementally around the repair stopped it with
  ``RSZ-0074`` (no global route to the pins of a net that it changed),
  because the database keeps no global routes. Reading the guide file of
  the global-route step gave the same error.
* Without global routes, repair by setup moves crashed, so the ECO repairs
  hold only, and setup must be met before detailed routing.
* Destroying the wires of the 26,230 nets that changed or lie within 2 um of
  a new cell and routing again stopped after 35 minutes on the second
  layout, with pins of untouched flops that had no access point::

      [ERROR DRT-1231] Pin u_estimator.closed\[0\].entry_im\[11\]$_DFF_P_/SI does not have access point
      [ERROR DRT-1231] Pin spare_g035_flop_1/D does not have access point

The ECO therefore removes every signal and clock wire after the repair and
routes the layout again from new global routes, as a second step
(``flow/scripts/eco_route.tcl``).

The route step took 41 minutes on 8 threads and ended with no violation
(390,817 um of wire). Sign-off of the ECO layout then passed every setup
and hold item in both modes (run "Final sign-off"):

===========================  ====================  ====================
Slack (ps), func mode        Before the ECO        After the ECO
===========================  ====================  ====================
Setup SS / TT / FF           +1.4 / +223.1 /       +0.5 / +230.2 /
                             +260.7                +269.9
Hold SS / TT / FF            -24.6 / -22.2 /       +20.9 / +13.7 /
                             -24.2                 +3.8
Cells (fillers, macros out)  89,821                90,528
Cell area, taps included     11,022 um2            11,074 um2
===========================  ====================  ====================

Setup at SS kept 0.5 ps, after the new wiring of the whole layout. Hold at
FF kept 3.8 of the 10 ps margin of the repair.
