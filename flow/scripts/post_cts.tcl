# Port budgets count from the built tree, so the constraints are read again
# before anything is measured. Their reference pins follow later changes to
# the tree, so they are read only once: OpenSTA cannot replace an input delay
# that has a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The SRAM taps go in ahead of the branch padding, which then counts their
# loads on the tree nets that they hang from.
set here [file dirname [info script]]
source [file join $here sram_clock_taps.tcl]
source [file join $here clock_branch_balance.tcl]
source [file join $here clock_balance.tcl]

# setup and hold at both corners
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
detailed_placement
utl::info FLW 960 "post-tree repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"

estimate_parasitics -placement
source [file join $here clock_report.tcl]
