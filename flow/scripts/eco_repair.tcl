# Hold repair by ECO on the routed database, with the parasitics extracted
# from the final layout. Only new and resized cells move, and only the nets
# around them are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Changed and new nets are estimated from their placement, and every other
# net keeps the parasitics extracted from the final layout. The extracted
# ones are read before the constraints, so that the port budgets count from
# the mean arrival of the final tree, as sign-off reads them.
remove_fillers
estimate_parasitics -placement
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# pins and places of every signal net, to find the nets that change
set block [ord::get_db_block]
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

# repair with the routed wires in place
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Hold only: setup repair crashes in a session whose parasitics come from
# a SPEF file, so setup must be met before detailed routing.
repair_timing -hold -hold_margin 10 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells that kept their master are held in place while the new and resized
# ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 970 "ECO added [expr {[llength [$block getInsts]] - [dict size $masters]}] cells"

# Nets whose pins changed or moved are routed again, and so are the nets of
# every cell within 2 um of a new or resized one, whose pins can lose their
# access points to the new cell.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {5 * $dbu}]
set reach [expr {2 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}

set reroute [dict create]
set after [net_signatures $block]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $bucket - 1}]} {$x <= ([$box xMax] + $reach) / $bucket} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bucket - 1}]} {$y <= ([$box yMax] + $reach) / $bucket} {incr y} {
      if {![dict exists $buckets "$x,$y"]} {
        continue
      }
      foreach neighbour [dict get $buckets "$x,$y"] {
        set near [$neighbour getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] 1
          }
        }
      }
    }
  }
}
proc destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $block [dict keys $reroute]
utl::info FLW 971 "[dict size $reroute] nets routed again"

# Global routes are made again for every net, because the database keeps
# none and the repair ran without them. The router keeps the wires that are
# still in place. Should it still find a pin without an access point, every
# signal and clock wire is routed again on the same guides.
global_route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 972 "incremental routing stopped ($message), so every net is routed again"
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend signal_nets [$net getName]
    }
  }
  destroy_wires $block $signal_nets
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
