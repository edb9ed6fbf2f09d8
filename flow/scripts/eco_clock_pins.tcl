# Fourth ECO pass: register clock pins over the slew threshold on the third
# pass's routed layout, read with the parasitics extracted from it, each get
# a leaf buffer of their own beside the register, fed from the pin's net.
# Hold is then repaired as in the third pass, and the layout is routed again
# as after the other passes.
# The first and second passes split leaf nets and some upper nets of the
# register tree by copying their drivers, and each copy hangs on the net
# that feeds the driver. In release build 8 four copies came onto
# clknet_3_5_0_clk_regs, which CTS had also given one register,
# spare_g025_flop_1, about 100 um east of the net's driver: that pin read
# 101.6 ps at SS and 96.8 ps at TT in sign-off, against the limit of 60 ps.
# No pass looked at the upper nets again after the copies were added.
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
set db [ord::get_db]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# The threshold at SS is the second pass's: 55 ps leaves room under the
# limit of 60 ps at TT for the routing again.
set threshold [expr {[info exists ::env(ECO_CLOCK_PIN_SLEW)] ? $::env(ECO_CLOCK_PIN_SLEW) : 55.0}]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_SL]

# Standard-cell registers only: the SRAMs' clock pins read 55 to 57 ps at
# SS here, which sign-off does not hold to the register limit, and a leaf
# of their own would move their clocks and the hold of every path into them.
set slow {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master getType] eq "CORE" && $slew > $threshold} {
    lappend slow [list [get_full_name $pin] $slew]
  }
}
utl::info FLW 975 "[llength $slow] clock pins of standard-cell registers over $threshold ps at SS"

set leaves 0
foreach entry $slow {
  lassign $entry pin_name slew
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]]
  set iterm [$inst findITerm [lindex [split $pin_name /] end]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $leaf_master clock_pin_leaf_$leaves]
  set leaf_net [odb::dbNet_create $block clock_pin_leaf_${leaves}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 976 [format "%s: %.1f ps at SS on %s, now on %s driven by %s beside it" \
    $pin_name $slew [$net getName] [$leaf_net getName] [$buffer getName]]
  incr leaves
}

# The new nets are estimated from their placement, every other net keeps
# the extracted parasitics.
if {$leaves > 0} {
  estimate_parasitics -placement
  read_spef $::env(ECO_SOURCE)/6_final.spef
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}

# hold as in the third pass, with setup at SS kept at +12 ps
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 12.0}]
repair_timing -hold -hold_margin $margin -setup_margin 12 -verbose
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
utl::info FLW 977 "clock pin ECO: $leaves leaf buffers, [expr {$added - $leaves}] hold buffers added"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
foreach entry $slow {
  set pin [get_pins [lindex $entry 0]]
  utl::info FLW 978 [format "%s: %.1f ps at SS now" [lindex $entry 0] [get_property $pin slew_max]]
}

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
utl::info FLW 979 "$displaced cells of the routed layout moved"

# Every signal and clock wire is removed and the next step routes the
# layout again, as after the other passes (routing only the changed nets
# stopped on pins of untouched flops without an access point, DRT-1231).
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
