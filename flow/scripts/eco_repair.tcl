# Clock slew, setup and hold repair by ECO on the routed database, with the
# parasitics extracted from the final layout. Only new and resized cells move.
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

# repair with the routed wires in place
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup by threshold voltage: the data cells of paths that miss the margin
# at the slow corner take the SLVT master of the same size. It has the same
# footprint and pins, so their wires stay. Clock tree cells and cells that
# this session added keep theirs.
proc swap_to_slvt {masters margin} {
  set swapped 0
  for {set round 0} {$round < 6} {incr round} {
    set before $swapped
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![dict exists $masters [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$clock || $faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swapped
      }
    }
    if {$swapped == $before} break
  }
  report_worst_slack -max -digits 1
  return $swapped
}

# the swapped cells count as unchanged below: they keep their place and wires
proc update_masters {masters_name} {
  upvar 1 $masters_name masters
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
}

set swapped [swap_to_slvt $masters 15.0]
update_masters masters
# A master swapped outside the resizer leaves its nets' parasitics invalid,
# and with the extracted ones read from a file the resizer's next repair
# then stops (EST-0104): release build 6 started this pass at +13.8 ps and
# swapped two cells. The parasitics are set up again as at the start; the
# swapped cells keep their wires. After a repair by the resizer, swaps no
# longer upset it, as the second round below and the second pass show.
if {$swapped > 0} {
  estimate_parasitics -placement
  read_spef $::env(ECO_SOURCE)/6_final.spef
}

# Hold by buffers: setup repair crashes in a session whose parasitics come
# from a SPEF file. Sign-off read hold at FF 6 ps below this session after
# the second layout's ECO, hence a 12 ps margin; at 20 ps the repair of the
# closure layout added 5,437 buffers and took setup from +19.9 to +4.0 ps.
repair_timing -hold -hold_margin 12 -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The buffers lengthen some paths that are also short of setup, and those
# paths' own cells are swapped again. Hold is then repaired once more.
incr swapped [swap_to_slvt $masters 15.0]
update_masters masters
repair_timing -hold -hold_margin 12
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 973 "setup ECO: $swapped cells swapped to SLVT"

# Clock nets over the cells' 320 ps input slew limit at the slow corner get
# a copy of their driver, fed from the driver's own input and placed among
# the slow loads, which it then drives. Those loads keep about the same
# insertion delay on a shorter net. This comes last: after an edit outside
# the resizer, its repairs stop on mixed parasitics (EST-0104), and a
# buffer in series, which the resizer could insert, made the hold repair
# work from placement estimates of the whole clock net.
set slew_limit 320.0
# Sign-off holds register clock pins to 60 ps at TT, where this layout's
# leaf nets read about 3% below their SS slew. A leaf net over 55 ps at SS
# is split the same way: the half of its sinks nearest its slowest sink
# goes to the copy. Taken by slew alone, that half lay on both sides of
# the driver, and the copy between them left spare flops 95 um apart on
# one net at 59.2 ps at TT (release build 4).
set clock_pin_limit 55.0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set splits {}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set worst 0.0
  set slow {}
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.9 * $slew_limit} {
      lappend slow [sta::sta_to_db_pin $pin]
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      lappend sinks [list [sta::sta_to_db_pin $pin] $slew]
    }
  }
  if {$worst > 0.97 * $slew_limit && [llength $slow] >= 2} {
    lappend splits [list $net $driver_inst $slow $worst]
  } elseif {[llength $sinks] >= 4} {
    set sinks [lsort -real -decreasing -index 1 $sinks]
    set worst_sink [lindex $sinks 0 1]
    if {$worst_sink > $clock_pin_limit} {
      lassign [[lindex $sinks 0 0] getAvgXY] - worst_x worst_y
      set nearest {}
      foreach sink $sinks {
        lassign [[lindex $sink 0] getAvgXY] - x y
        lappend nearest [list [lindex $sink 0] [expr {abs($x - $worst_x) + abs($y - $worst_y)}]]
      }
      set slow {}
      foreach sink [lrange [lsort -integer -index 1 $nearest] 0 [expr {[llength $sinks] / 2 - 1}]] {
        lappend slow [lindex $sink 0]
      }
      lappend splits [list $net $driver_inst $slow $worst_sink]
    }
  }
}

set cloned 0
foreach split $splits {
  lassign $split net driver_inst slow worst
  set x 0
  set y 0
  foreach iterm $slow {
    lassign [$iterm getAvgXY] - ix iy
    incr x $ix
    incr y $iy
  }
  set name clock_split_$cloned
  set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$clone findITerm Y] connect $branch
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $branch
  }
  $clone setLocation [expr {$x / [llength $slow]}] [expr {$y / [llength $slow]}]
  $clone setPlacementStatus PLACED
  utl::info FLW 974 [format "%s: %d of its loads up to %.1f ps of slew moved to %s" \
    [$net getName] [llength $slow] $worst $name]
  incr cloned
}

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

# Every signal and clock wire is removed, and the layout is routed again in
# the next step. Routing only the changed nets and their neighbours stopped
# after 35 minutes with pins of untouched flops that had no access point
# (DRT-1231), on the ECO of the second layout. Without a change the wires
# stay, and the next step only fills.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
utl::info FLW 971 "ECO changed $changed cells"
if {$changed > 0} {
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
