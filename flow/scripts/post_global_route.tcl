# tree and slack figures with global-route parasitics
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_report.tcl]
