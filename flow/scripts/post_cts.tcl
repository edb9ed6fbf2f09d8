# Port budgets count from the built tree, so the constraints are read again
# before anything is measured. Their reference pins follow later changes to
# the tree, so they are read only once: OpenSTA cannot replace an input delay
# that has a reference pin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# A leaf whose loads see more than 45 ps of slew at the slow corner goes back
# to BUFx24 in SLVT. The delay of the smaller leaf grows about twice as fast
# with load, so its heaviest nets set the spread and the port-register skew.
set strong_leaf [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set strong_leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_LEAF_BUFFER)} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > 45.0} {
    $inst swapMaster $strong_leaf
    incr strong_leaves
  }
}
utl::info FLW 953 "$strong_leaves leaf buffers back to BUFx24 in SLVT"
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
