# Setup is repaired with placement parasitics, before legalization, to 40 ps
# above the limit. The first pass lost 36 ps to the clock tree and another
# 14 ps to the global-route wires on the paths that were met here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

source [file join [file dirname [info script]] supply_connect.tcl]
