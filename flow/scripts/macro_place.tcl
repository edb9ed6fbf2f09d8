# macro row along the south edge of the core, seven facing pairs from west to east
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set channel [expr {round(8.0 * $dbu)}]

set pairs {
  {u_floor u_log}
  {u_replay_s0_m0 u_replay_s1_m0}
  {u_replay_s0_m1 u_replay_s1_m1}
  {u_acc_ping_0 u_acc_pong_0}
  {u_acc_ping_1 u_acc_pong_1}
  {u_acc_ping_2 u_acc_pong_2}
  {u_acc_ping_3 u_acc_pong_3}
}

# each macro found by the name of its wrapper instance
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pair $pairs {
    foreach unit $pair {
      if {[string match "*${unit}.*" [$inst getName]]} {
        if {[dict exists $macros $unit]} {
          utl::error FLW 901 "macro $unit matches [dict get $macros $unit] and [$inst getName]"
        }
        dict set macros $unit $inst
      }
    }
  }
}
foreach pair $pairs {
  foreach unit $pair {
    if {![dict exists $macros $unit]} {
      utl::error FLW 902 "no macro instance found for $unit"
    }
  }
}

# pair width from the masters, the east macro on the site grid, and the gap
# that spreads the pairs from edge to edge
set row_width 0
foreach pair $pairs {
  set west [[dict get $macros [lindex $pair 0]] getMaster]
  set east [[dict get $macros [lindex $pair 1]] getMaster]
  set east_offset [expr {[$west getWidth] + $channel}]
  set east_offset [expr {$east_offset + ($site - $east_offset % $site) % $site}]
  set row_width [expr {$row_width + $east_offset + [$east getWidth]}]
}
set spare [expr {[$core dx] - $row_width}]
if {$spare < 0} {
  utl::error FLW 903 "the macro row is [expr {$row_width / double($dbu)}] um wide, wider than the core"
}
set gap [expr {$spare / ([llength $pairs] - 1)}]
set gap [expr {$gap - $gap % $site}]

# west macro mirrored so that both pin edges face the channel
set x [$core xMin]
set y [$core yMin]
foreach pair $pairs {
  set west [dict get $macros [lindex $pair 0]]
  set east [dict get $macros [lindex $pair 1]]
  set west_width [[$west getMaster] getWidth]
  set east_width [[$east getMaster] getWidth]
  set east_offset [expr {$west_width + $channel}]
  set east_x [expr {$x + $east_offset + ($site - $east_offset % $site) % $site}]

  place_macro -macro_name [$west getName] -orientation MY -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  place_macro -macro_name [$east getName] -orientation R0 -exact \
    -location [list [expr {$east_x / double($dbu)}] [expr {$y / double($dbu)}]]
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM

  set x [expr {$east_x + $east_width + $gap}]
}

# the row must end inside the core
set last [dict get $macros [lindex $pairs end 1]]
set overhang [expr {[[$last getBBox] xMax] - [$core xMax]}]
if {$overhang > 0} {
  utl::error FLW 904 "the macro row overruns the core by [expr {$overhang / double($dbu)}] um"
}
utl::info FLW 905 "macro row: [llength $pairs] pairs, gap between pairs [expr {$gap / double($dbu)}] um"
