# setup repair with placement parasitics, before legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

source [file join [file dirname [info script]] supply_connect.tcl]
