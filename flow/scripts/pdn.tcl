# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# bumps: each rail on its own 50 um grid, 16 um pads kept 8 um clear of the
# die edges. VDD and VSS rows alternate 25 um apart, and a VSS bump sits one
# mesh slot east of the VDD column, so both rails get the same count and the
# pattern is centred on the die.
set bump_pitch 50.0
set slot [expr {$bump_pitch / 14}]
set bump_margin 16.0
set columns [expr {int(($die_width - 2 * $bump_margin - $slot) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - 2 * $bump_margin - $bump_pitch / 2) / $bump_pitch) + 1}]
set span_x [expr {($columns - 1) * $bump_pitch + $slot}]
set span_y [expr {($rows - 1) * $bump_pitch + $bump_pitch / 2}]
set vdd_x [expr {round(($die_width - $span_x) / 2.0 * 1000) / 1000.0}]
set vdd_y [expr {round(($die_height - $span_y) / 2.0 * 1000) / 1000.0}]
utl::info FLW 910 "$columns x $rows bumps a rail, VDD at ($vdd_x + 50i, $vdd_y + 50j),\
  VSS [format %.3f $slot] um east and 25 um north of each"

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M1 and M2 rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 ties: the pair pitch of the macro row divided into the fewest equal
# steps, from 2.3 um down, whose ties clear every macro's halo by at least
# 0.1 um and leave no channel row more than 1.25 um from a tie of each
# supply, phased so that one pair of ties runs up the middle of the first
# channel. A tie across a halo's edge would be trimmed to a sliver, and one
# that clears it by a few nm is dropped by pdngen, which left 2.28 um stubs
# at 22 steps. Steps of 4.07 um (12 to a pair, ties 0.216 um wide) left
# rail stubs of up to 2.9 um between the last tie and a macro's halo, and
# the clock and hold buffers placed there read 3.20 mV on VDD and 3.37 mV
# on VSS against the rails and ties' 2.9 mV (release build 4). Ties
# 0.12 um wide at 24 steps take 11.8% of M5 in the band (10.6% before).
set tie_width 0.12
set tie_spacing 0.5
set tie_span [expr {2 * $tie_width + $tie_spacing}]
set tie_clearance 0.1
set stub_limit 1.25
set halo 1.08
set zones {}
foreach inst [find_macros] {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box xMax] / double($dbu) + $halo}] \
    [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set zones [lsort -real -index 0 $zones]
set first_channel [expr {([lindex $zones 0 4] + [lindex $zones 1 3]) / 2.0}]
set pair_pitch [expr {[lindex $zones 2 3] - [lindex $zones 0 3]}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]

set steps [expr {int(ceil($pair_pitch / 2.3))}]
while {$steps < 40} {
  set tie_pitch [expr {$pair_pitch / $steps}]
  set tie_offset [expr {fmod($first_channel - $core_x - $tie_span / 2.0, $tie_pitch)}]
  set clean 1
  set starts {}
  for {set x [expr {$core_x + $tie_offset}]} {$x < $core_x + $core_width} {set x [expr {$x + $tie_pitch}]} {
    lappend starts $x
    foreach zone $zones {
      lassign $zone low high
      set inside [expr {$x >= $low && $x + $tie_span <= $high}]
      set outside [expr {$x + $tie_span <= $low - $tie_clearance || $x >= $high + $tie_clearance}]
      if {!$inside && !$outside} {
        set clean 0
      }
    }
  }
  # the longest stub: from a channel's edge to the nearest tie of either
  # supply, the ties' centres lying tie_width / 2 and tie_span - tie_width / 2
  # into each pair
  set stub 0.0
  foreach left [lrange $zones 0 end-1] right [lrange $zones 1 end] {
    set low [lindex $left 1]
    set high [lindex $right 0]
    if {$high <= $low} continue
    set inner {}
    foreach x $starts {
      if {$x >= $low && $x + $tie_span <= $high} {
        lappend inner $x
      }
    }
    if {$inner eq ""} {
      set stub [expr {max($stub, $high - $low)}]
      continue
    }
    set west [expr {[tcl::mathfunc::min {*}$inner] + $tie_span - $tie_width / 2.0 - $low}]
    set east [expr {$high - [tcl::mathfunc::max {*}$inner] - $tie_width / 2.0}]
    set stub [expr {max($stub, $west, $east)}]
  }
  if {$clean && $stub <= $stub_limit} break
  incr steps
}
if {!$clean || $stub > $stub_limit} {
  utl::error FLW 912 "no tie pitch clears the macro halos with stubs of $stub_limit um at most"
}
# pdngen takes the offset to the centre line of the first strap
set tie_offset [expr {round(($tie_offset + $tie_width / 2.0) * 1000) / 1000.0}]
set tie_pitch [expr {round($tie_pitch * 1000) / 1000.0}]
utl::info FLW 911 [format "M5 ties every %s um, %d to a macro pair, stubs of %.3f um at most" $tie_pitch $steps $stub]
add_pdn_stripe -grid core -layer M5 -width $tie_width -spacing $tie_spacing \
  -pitch $tie_pitch -offset $tie_offset

# M8 and M9 mesh: straps every 25/7 um, alternating VDD and VSS, so that every
# bump centre lies on a strap of its own rail. The three straps of a rail under
# each row or column of its bumps are widened from 1.2 um. pdngen drops a strap
# closer than about 2 um to one of the other net, so the M9 straps, where both
# rails widen side by side, stop at 1.5 um.
foreach {layer origin base wide width} [list M9 $vdd_x $core_x {12 0 2 13 1 3} 1.5 M8 $vdd_y $core_y {12 0 2 5 7 9} 1.6] {
  for {set k 0} {$k < 14} {incr k} {
    set net [expr {$k % 2 == 0 ? "VDD" : "VSS"}]
    set offset [expr {fmod($origin + $k * $slot - $base + 10 * $bump_pitch, $bump_pitch)}]
    set offset [expr {round($offset * 250) / 250.0}]
    add_pdn_stripe -grid core -layer $layer -nets $net -width [expr {$k in $wide ? $width : 1.2}] \
      -pitch $bump_pitch -offset $offset
  }
}

# At most seven rows of cuts where an M5 tie meets an M8 strap, because the
# stacked via's M6 pad must stay within M6's 640 nm maximum width across
# the layer. A full 1.2 um strap gave 1.15 um pads.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over each, joined to its M4 supply pins and stacked to M8.
# The stacks under a bump carry most of its current into the macro row, so
# the straps stand every 0.695 um, VDD and VSS alternating, to give more
# stacks where a larger one would break the M6 width limit.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.504 -spacing 0.191 -pitch 1.39 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
