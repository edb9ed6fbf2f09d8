# Third ECO pass: hold repair on the second pass's routed layout, read with
# the parasitics extracted from that layout alone, then the layout routed
# again as after the other passes.
# The second pass repairs hold after its leaf clock split, with placement
# estimates for every net whose pins the split changed. In release build 7
# the driver's input net of the copy of leaf 62 read 18 ps where the routed
# layout read 65 ps, so the capture clock of the spare flops behind the
# first pass's copy of that leaf arrived about 45 ps early in the repair's
# view: the repair read +30 ps at spare_g020_flop_0/SI and the routed
# layout -16.9 ps at FF, with 13 endpoints short and -0.3 ps at TT. Here no
# net is estimated but the new buffers' own, so the repair sees the clock
# as routed. The hold margin of 12 ps, as in the other passes, leaves room
# for the routing again (within 7 ps of slack elsewhere) and for stepping
# B, which routes the whole layout once more without changing a cell.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
estimate_parasitics -placement
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 2

set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 12.0}]
# setup at SS keeps the specification's margin of +10 ps and 2 ps more
repair_timing -hold -hold_margin $margin -setup_margin 12 -verbose
repair_timing -hold -hold_margin $margin -setup_margin 12
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
utl::info FLW 995 "hold ECO on the routed parasitics: $added cells added"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 2

# cells that keep their master are held in place while the new ones are
# legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set displaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 1] ne [$inst getLocation]} {
    incr displaced
  }
}
utl::info FLW 996 "$displaced cells of the routed layout moved"

# Every signal and clock wire is removed and the next step routes the
# layout again, as after the other passes: routing only the changed nets
# stopped on pins of untouched flops without an access point (DRT-1231).
# Without a change the wires stay, and the next step only fills.
if {$added > 0 || $displaced > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
write_db $::env(RESULTS_DIR)/6_eco_repair.odb
