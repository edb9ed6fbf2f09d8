# Metal-only changes on the routed base. With STEPB_ROUTE=touched only the
# nets that the changes touched are routed again, every other net held;
# with STEPB_ROUTE=all every signal and clock wire is routed again, as the
# base's ECO passes do. Cells and fill stay in place either way.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edits
source $::env(ECO_DIR)/spare_gates.tcl
set ::spare_map [spare_map_read $::env(SPARE_MAP)]
foreach change $::env(ECO_CHANGES) {
  source $::env(ECO_DIR)/$change.tcl
}

# The touched nets lose their wires. Nets named in ECO_EXTRA_NETS are
# cleared too, for a pin that the router reports without access (DRT-1231).
foreach name $::env(ECO_EXTRA_NETS) {
  eco_touch [existing_net $name]
}
foreach name [dict keys $::eco_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 981 "[dict size $::eco_nets] nets touched by the changes"

set route_mode [expr {[info exists ::env(STEPB_ROUTE)] ? $::env(STEPB_ROUTE) : "touched"}]
set route_all [expr {$route_mode eq "all"}]

# Every other signal and clock net is held while the touched ones are
# routed: it is made special and loses the guides of the base's routing,
# which the detailed router would follow, and its wires and vias are copied
# as obstructions. On the whole layout the detailed router
# took 30 minutes an iteration on 3 threads and reworked untouched nets.
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc wire_code {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  for {set k 0} {$k < [$wire length]} {incr k} {
    lappend code [$wire getOpcode $k] [$wire getData $k]
  }
  return $code
}

# The router keeps no corner spacing to an obstruction: two markers in the
# first stepping B, and lengthening each held box by its layer's corner
# spacing did not remove them. Holding the nets also took more memory than
# routing everything (37 GB at 40% of the first iteration on change 1, and
# stopped there, against 35 GB for the whole layout), so make routes every
# stepping-B layout with STEPB_ROUTE=all.
proc hold_nets {block routed} {
  set held [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    set obstructions {}
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
      foreach box [wire_boxes $wire] {
        lassign $box layer x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
    dict set held $net [list [wire_code $wire] $obstructions]
    $net setSpecial
    $net clearGuides
  }
  return $held
}

# The router writes the held nets back from its own copy, so each gets the
# wires that were kept aside for it before.
proc release_nets {held} {
  set rewritten 0
  dict for {net entry} $held {
    lassign $entry code obstructions
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    $net clearSpecial
    set wire [$net getWire]
    if {[wire_code $wire] ne $code} {
      incr rewritten
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set kept [$net getGlobalWire]
    if {$kept ne "NULL"} {
      [odb::dbWire_create $net] append $kept
      odb::dbWire_destroy $kept
    }
    if {[wire_code [$net getWire]] ne $code} {
      error "eco: the wires of [$net getName] could not be restored"
    }
  }
  return $rewritten
}

if {$route_mode eq "none"} {
  # change 1 alone is judged by the logic checks only, which read the
  # connectivity: its touched nets stay unrouted
  utl::info FLW 984 "touched nets left unrouted"
} elseif {$route_all} {
  # Holding the other nets left corner spacings between the new wires and
  # the held ones, which the router does not keep to an obstruction, and
  # with the held wires lengthened by the corner spacing it ran out of its
  # memory share on change 2. The whole layout is therefore routed again,
  # with the layers and adjustments of the base's routing.
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
} else {
# Spare outputs had no load in the base and so have no access points, and
# the router's own pin access crashes once nets are held. Access points are
# therefore computed here for every pin, while all nets are still ordinary.
set access {}
append_env_var access dbProcessNode -db_process_node 1
append_env_var access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access

set held [hold_nets $block $::eco_nets]
utl::info FLW 982 "[dict size $held] nets held"

global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# estimated timing through the changed nets, before routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach name [dict keys $::eco_nets] {
  if {[string match eco_* $name]} {
    report_checks -through [get_nets $name] -path_delay min_max -format end -digits 1
  }
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# The pin access points of the base's routing are kept. The router's own
# analysis skips the held nets' pins and then crashes writing them back.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -no_pin_access {*}$arguments
utl::info FLW 983 "[release_nets $held] held nets written back by the router, all restored"
}

if {$route_mode ne "none" && ![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# every instance where it was, with its master and orientation
if {[llength [$block getInsts]] != [dict size $places]} {
  error "eco: the instance count changed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: $name was added, moved or resized"
  }
}

# spare gates used by each change
set out [open $::env(REPORTS_DIR)/6_eco_spares.rpt w]
puts $out "change,gates,names"
dict for {change names} $::eco_spares {
  puts $out "$change,[llength $names],[join $names { }]"
}
close $out

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
