# Second ECO pass on the routed database: hold repair, area and supply
# relief, with one routing after it.
#  - Register leaf nets whose clock pins still read over 55 ps at SS get a
#    copy of their driver for the cluster of their slowest sink, ahead of
#    the hold work below.
#  - Hold buffers whose paths keep more hold slack at FF than they need are
#    removed, one at a time, while the slack through each stays above a
#    floor. Hold repair after the tree worked on placement estimates, and
#    the routed layout kept over 100 ps of hold slack through 1,291 of its
#    7,898 hold buffers.
#  - Hold is then repaired on the first pass's routed parasitics: its clock
#    split moves the clock of the loads that it takes over.
#  - Clock buffers in the channels between SRAMs, whose rows end in
#    dead-end rails between the last pair of M5 straps and a macro's halo,
#    are moved onto the nearest VDD and VSS strap pair, and the cells there
#    make room. A BUFx24 pair at a channel's end drew 4.5 mV along such a
#    3 um stub, over the 2.9 mV share of rails and ties. A buffer that
#    covers the middle of a pair, or lies between two pairs, stays.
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
set units [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Register leaf nets still over 55 ps of clock-pin slew at SS on the first
# pass's routed parasitics get a copy of their driver. Sign-off holds
# register clock pins to 60 ps at TT, which reads about 1 ps below SS on
# these wire-bound nets. The first pass gives the copy the half of a net's
# sinks nearest its slowest sink; where the sinks lie in more than one
# cluster, a far cluster can stay on the driver's long wire (release build
# 6: seven rotator flops 55 to 64 um west of their driver read 77 ps at
# TT). Here the sinks are parted into two clusters by location (two-means,
# seeded with the slowest sink and the sink farthest from it), and the
# copy, fed from the driver's input and placed at the centroid, takes the
# cluster of the slowest sink. This comes first, so that the hold repair
# below works on the copies' arrivals (release build 6: made after the
# repair, the copies left three spare flops' scan inputs 0.2 to 7.1 ps
# short of hold at FF). The session's parasitics are then set up again,
# placement estimates for the new nets and the routed SPEF for the rest,
# since the resizer stops on a netlist edited outside it (EST-0104).
set leaf_limit [expr {[info exists ::env(RELIEVE_LEAF_SLEW)] ? $::env(RELIEVE_LEAF_SLEW) : 55.0}]
proc two_means {points seed_a seed_b} {
  set centres [list $seed_a $seed_b]
  set groups {}
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach point $points {
      lassign $point - x y
      set best 0
      set best_distance ""
      foreach centre $centres k {0 1} {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set new_centres {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend new_centres $centre
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        lassign $point - x y
        incr sx $x
        incr sy $y
      }
      lappend new_centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$new_centres eq $centres} break
    set centres $new_centres
  }
  return [list $groups $centres]
}
set leaf_splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set points {}
  set worst 0.0
  set worst_point ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
    lassign [$iterm getAvgXY] - x y
    set point [list $iterm $x $y]
    lappend points $point
    if {![$master isSequential]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_point $point
    }
  }
  if {[llength $points] < 4 || $worst <= $leaf_limit} continue
  lassign $worst_point - wx wy
  set far_point $worst_point
  set far_distance -1
  foreach point $points {
    lassign $point - x y
    set distance [expr {abs($x - $wx) + abs($y - $wy)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set far_point $point
    }
  }
  lassign [two_means $points [lrange $worst_point 1 2] [lrange $far_point 1 2]] groups centres
  set k [expr {[lsearch -exact [lindex $groups 0] $worst_point] >= 0 ? 0 : 1}]
  set group [lindex $groups $k]
  if {[llength $group] < 2 || [llength $group] == [llength $points]} {
    utl::warn FLW 987 [format "%s: %.1f ps, its sinks form one cluster; left as it is" [$net getName] $worst]
    continue
  }
  lappend leaf_splits [list $net $driver_inst $group [lindex $centres $k] $worst [llength $points]]
}
set leaf_split_count 0
foreach split $leaf_splits {
  lassign $split net driver_inst group centre worst total
  set name clock_leaf_split_$leaf_split_count
  set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$clone findITerm Y] connect $branch
  foreach point $group {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $branch
  }
  lassign $centre cx cy
  $clone setLocation $cx $cy
  $clone setPlacementStatus PLACED
  utl::info FLW 986 [format "%s: %d of its %d clock sinks, up to %.1f ps at SS, moved to %s at (%.1f, %.1f) um" \
    [$net getName] [llength $group] $total $worst $name \
    [expr {double($cx) / $units}] [expr {double($cy) / $units}]]
  incr leaf_split_count
}
# The routed SPEF holds no node for a copy's input pin and keeps the moved
# sinks' wire on the old leaf net, so the copies' sinks would read about
# 25 ps early at FF and hold into them too good (release build 6 at
# 0bedf0d: -9.6 ps on the routed layout where the repair read +12 ps).
# The nets whose pins changed are left out of the SPEF and take
# placement estimates with the clock's wire setting. In a session of the
# split alone at FF on release build 6's first-pass database, the spare
# flops behind the first pass's copy of leaf 62 then read their clock
# about 12 ps later than the layout routed at 0bedf0d, against about
# 23 ps earlier with the whole SPEF: on the safe side for hold.
if {$leaf_split_count > 0} {
  set changed {}
  foreach split $leaf_splits {
    lassign $split net driver_inst
    lappend changed [$net getName] [[[$driver_inst findITerm A] getNet] getName]
  }
  set names_file $::env(RESULTS_DIR)/6_eco_split_nets.txt
  set names [open $names_file w]
  puts $names [join [lsort -unique $changed] \n]
  close $names
  set split_spef $::env(RESULTS_DIR)/6_eco_split.spef
  utl::info FLW 988 [exec python3 [file join [file dirname [info script]] spef_without_nets.py] \
    $::env(ECO_SOURCE)/6_final.spef $names_file $split_spef]
  estimate_parasitics -placement
  read_spef $split_spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Hold buffers, most hold slack first. A buffer goes while the hold slack
# through it at either corner is above the floor plus its own delay (about
# 12 ps at FF), so that each path keeps at least the floor, which leaves
# the hold target of +5 ps at FF room for routing again.
set floor [expr {[info exists ::env(RELIEVE_HOLD_FLOOR)] ? $::env(RELIEVE_HOLD_FLOOR) : 30.0}]
# Hold buffers can also stand halfway along a long net, where their
# removal leaves the driver with the whole wire: only buffers whose input
# and output nets each span less than 10 um are taken.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    return 1e9
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set span_limit [expr {10 * $units}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  if {[net_span [[$inst findITerm A] getNet]] > $span_limit || [net_span [[$inst findITerm Y] getNet]] > $span_limit} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_min]
  if {$slack ne "" && $slack > $floor + 15.0} {
    lappend candidates [list [$inst getName] $slack]
  }
}
# At most this much area goes, which takes utilization about 0.2 points
# below the ceiling of 55%.
set area_cap [expr {[info exists ::env(RELIEVE_AREA_UM2)] ? $::env(RELIEVE_AREA_UM2) : 120.0}]
set removed 0
set removed_area 0.0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  if {$removed_area >= $area_cap} break
  set name [lindex $candidate 0]
  set inst [$block findInst $name]
  set slack [get_property [get_pins $name/Y] slack_min]
  if {$slack eq "" || $slack <= $floor + 15.0} continue
  set master [$inst getMaster]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    utl::warn FLW 960 "$name was not removed"
    continue
  }
  incr removed
  set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
utl::info FLW 961 [format "%d hold buffers removed, %.1f um2" $removed $removed_area]

# hold repair, and setup by SLVT swaps of the data cells, as in the first pass
proc swap_to_slvt {places margin} {
  set swapped 0
  for {set round 0} {$round < 6} {incr round} {
    set before $swapped
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                        -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![dict exists $places [$inst getName]]} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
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
  return $swapped
}

set swapped [swap_to_slvt $places 15.0]
repair_timing -hold -hold_margin 12 -verbose
incr swapped [swap_to_slvt $places 15.0]
repair_timing -hold -hold_margin 12
utl::info FLW 967 "setup ECO: $swapped cells swapped to SLVT, [expr {[llength [$block getInsts]] - [dict size $places] + $removed - $leaf_split_count}] hold buffers added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1 -fields {slew cap fanout}

# The channels: gaps of less than 12 um between SRAMs side by side, and the
# M5 straps of each supply inside them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channels {}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {$gap <= 0 || $gap > 12 * $units} continue
    set y0 [expr {max([$left yMin], [$right yMin])}]
    set y1 [expr {min([$left yMax], [$right yMax])}]
    if {$y1 <= $y0} continue
    lappend channels [list [$left xMax] [$right xMin] $y0 $y1]
  }
}
proc straps_between {block net x0 x1 y0 y1} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$x > $x0 && $x < $x1 && [$wire yMax] - [$wire yMin] > 10000 &&
          [$wire yMin] < $y1 && [$wire yMax] > $y0} {
        lappend found $x
      }
    }
  }
  return [lsort -integer -unique $found]
}

proc row_at {block y x0 x1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# the rows of a channel reach into the halo above the SRAMs
set halo [expr {round(1.08 * $units)}]
set moved {}
foreach channel $channels {
  lassign $channel x0 x1 y0 y1
  set vdd [straps_between $block VDD $x0 $x1 $y0 $y1]
  set vss [straps_between $block VSS $x0 $x1 $y0 $y1]
  # the strap pairs: each VSS strap with the VDD strap nearest to it, if
  # that lies within 1 um
  set centres {}
  foreach x_vss $vss {
    set nearest ""
    foreach x_vdd $vdd {
      if {$nearest eq "" || abs($x_vdd - $x_vss) < abs($nearest - $x_vss)} {
        set nearest $x_vdd
      }
    }
    if {$nearest ne "" && abs($nearest - $x_vss) <= $units} {
      lappend centres [expr {($nearest + $x_vss) / 2}]
    }
  }
  if {$centres eq ""} {
    utl::warn FLW 962 [format "channel %.2f to %.2f um has %d VDD and %d VSS straps and no pair; left as it is" \
      [expr {double($x0) / $units}] [expr {double($x1) / $units}] [llength $vdd] [llength $vss]]
    continue
  }
  utl::info FLW 985 [format "channel %.2f to %.2f um: %d strap pairs" \
    [expr {double($x0) / $units}] [expr {double($x1) / $units}] [llength $centres]]
  set fixed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" && ![[$inst getMaster] isBlock] &&
        [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend fixed $inst
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMin] >= $y1 + $halo} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || [string match clkload* [$inst getName]])} {
        set clock 1
      }
    }
    if {!$clock || ![string match BUF* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    set on_pair 0
    set centre ""
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach c $centres {
      if {[$box xMin] <= $c - $width / 4 && [$box xMax] >= $c + $width / 4} {
        set on_pair 1
      }
      if {$centre eq "" || abs($c - $middle) < abs($centre - $middle)} {
        set centre $c
      }
    }
    # a buffer between two pairs has its rail fed from both sides
    if {$on_pair || ($middle > [tcl::mathfunc::min {*}$centres] && $middle < [tcl::mathfunc::max {*}$centres])} continue
    # The nearest place, from the centre out, that overlaps no fixed cell
    # (taps, row ends) and no buffer moved before: on the buffer's own row
    # first, then up to two rows above or below inside the channel, since
    # neighbouring buffers can fill the straps' stretch of one row.
    set start [expr {$centre - $width / 2}]
    set start [expr {$start - ($start % $site_width)}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x ""
    foreach offset {0 1 -1 2 -2} {
      set y [expr {[$box yMin] + $offset * $height}]
      if {$y < $y0 || $y >= $y1 + $halo} continue
      set row [row_at $block $y $start [expr {$start + $width}]]
      if {$row eq "NULL"} continue
      for {set k 0} {$k < 20 && $x eq ""} {incr k} {
        foreach candidate_x [list [expr {$start + $k * $site_width}] [expr {$start - $k * $site_width}]] {
          set x1c [expr {$candidate_x + $width}]
          set clear 1
          foreach other [concat $fixed $moved] {
            if {$other eq $inst} continue
            set ob [$other getBBox]
            if {[$ob yMin] < $y + $height && [$ob yMax] > $y &&
                [$ob xMin] < $x1c && [$ob xMax] > $candidate_x} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set x $candidate_x
            break
          }
        }
      }
      if {$x ne ""} break
    }
    if {$x eq ""} {
      utl::warn FLW 966 "[$inst getName]: no place on the straps; left as it is"
      continue
    }
    utl::info FLW 963 [format "%s: from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    lappend moved $inst
  }
}

# The moved clock buffers are held where they were put, and so is every
# other cell that keeps its place and master, except the cells of the
# channels' rows that a moved buffer now overlaps. New and swapped cells
# and those are legalized.
set free {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
    lappend free $inst
    continue
  }
  set box [$inst getBBox]
  set overlaps 0
  foreach buffer $moved {
    if {$inst eq $buffer} continue
    set other [$buffer getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
        [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      set overlaps 1
    }
  }
  if {$overlaps} {
    lappend free $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 964 "[llength $moved] clock buffers moved, [llength $free] cells make room"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $places [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set displaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 1] ne [$inst getLocation]} {
    incr displaced
  }
}
utl::info FLW 965 "$displaced cells moved in all"

foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
write_db $::env(RESULTS_DIR)/6_eco_repair.odb
