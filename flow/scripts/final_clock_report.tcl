# The project's clock report (clock_report.tcl) on a routed database with
# its extracted parasitics, as the flow's own sessions load it: both
# corners in one session, so the arrivals are those of the flow's
# reports after the tree and at global route, not sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_SOURCE)/6_final.odb
read_spef $::env(CLOCK_REPORT_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_report.tcl]
