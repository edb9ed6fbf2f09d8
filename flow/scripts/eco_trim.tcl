# The last misses of the routed layout, fixed by threshold voltage alone:
# every change keeps its cell's footprint and pins, so every wire stays and
# the layout needs no routing, only a new GDS.
#  - a signal net whose slowest load is near the slew limit at the slow
#    corner gets the SLVT master of its driver, which drives harder;
#  - a path short of the setup target at the slow corner gets the SLVT
#    master on its data cells (release build 8: +0.82 ps on one path,
#    u_averager.pong_we to u_averager.previous_word[13], after the third
#    pass's route, where the next path read +21.5 ps);
#  - a path short of the hold target at the fast corner gets a slower
#    master (SLVT to LVT, LVT to RVT) on cells that have setup slack to give.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
# The SPEF is read for each of the flow's corners: read once in a session of two corners,
# the fast corner's hold read up to 12 ps better than sign-off's (release
# build 7 at a6722e3: +15.3 against +3.06 ps at u_mask.merged[123]/SI).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# The two margins in ps: the hold target of the specification's review
# (+5 ps at FF) with 3 ps for what a master change moves in the neighbours'
# delays and 4 ps for stepping B, which routes the whole layout again
# without changing a cell (release build 7: the AXI slave's request
# registers into the noise mask read 8.2 ps at FF on the base and 2.9 to
# 4.9 ps on stepping B), and the setup slack that a cell must keep after
# a swap.
set hold_target [expr {[info exists ::env(TRIM_HOLD_TARGET)] ? $::env(TRIM_HOLD_TARGET) : 12.0}]
set setup_keep [expr {[info exists ::env(TRIM_SETUP_KEEP)] ? $::env(TRIM_SETUP_KEEP) : 30.0}]
set slew_limit 320.0
# setup at SS: the specification review's aim of +10 ps, and 5 ps for
# stepping B's routing again
set setup_target [expr {[info exists ::env(TRIM_SETUP_TARGET)] ? $::env(TRIM_SETUP_TARGET) : 15.0}]

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc twin {inst vt} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
}

# worst setup slack over the cell's output pins, in ps
proc output_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# setup: the data cells of the paths under the target take the SLVT master
# of the same size. The paths are read once, before any swap: with both
# corners loaded the incremental update after a swap can print stale setup
# slack (see the end), so no second round reads them again.
set setup_swaps 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                    -endpoint_path_count 1 -slack_max $setup_target] {
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [is_clock_cell $inst]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} continue
    set faster [twin $inst SL]
    if {$faster eq "NULL"} continue
    utl::info FLW 997 [format "%s: setup %.1f ps, %s %s now %s" [get_full_name [$path_end pin]] \
      [$path_end slack] [$inst getName] [[$inst getMaster] getName] [$faster getName]]
    $inst swapMaster $faster
    incr setup_swaps
  }
}
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1

# slew: drivers of signal nets with a load above 97% of the limit
set slew_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 0.97 * $slew_limit} continue
  set inst [$driver getInst]
  set faster [twin $inst SL]
  if {$faster eq "NULL" || [[$inst getMaster] getName] eq [$faster getName]} {
    utl::warn FLW 990 [format "%s: load slew %.1f ps, and its driver %s has no faster twin" \
      [$net getName] $worst [[$inst getMaster] getName]]
    continue
  }
  $inst swapMaster $faster
  incr slew_swaps
  utl::info FLW 991 [format "%s: load slew %.1f ps, driver %s now %s" [$net getName] $worst \
    [$inst getName] [$faster getName]]
}

# hold: cells of the short paths, from the launching register on, take the
# next slower master while the setup slack at their outputs allows
set hold_swaps 0
set tried [dict create]
for {set round 0} {$round < 8} {incr round} {
  set before $hold_swaps
  # the paths are read before any swap: a swap makes them stale
  set short {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $hold_target] {
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [lsearch -exact $cells [$inst getName]] < 0} {
        lappend cells [$inst getName]
      }
    }
    # The path's pins come from the endpoint back to the clock source; in
    # the other order, the launching register is tried first, then the cells
    # after it. The capturing register keeps its master, since its setup
    # time is not looked at here.
    lappend short [list [get_full_name [$path_end pin]] [lrange $cells 0 end-1]]
  }
  if {[llength $short] == 0} break
  foreach entry $short {
    lassign $entry endpoint cells
    set slack [get_property [get_pins $endpoint] slack_min]
    if {$slack >= $hold_target} continue
    foreach name $cells {
      set inst [$block findInst $name]
      if {[dict exists $tried $name] || [is_clock_cell $inst]} continue
      if {[[$inst getMaster] getType] ne "CORE"} continue
      dict set tried $name 1
      set master [[$inst getMaster] getName]
      set slower NULL
      if {[string match *_SL $master]} {
        set slower [twin $inst L]
      } elseif {[string match *_L $master]} {
        set slower [twin $inst R]
      }
      if {$slower eq "NULL"} continue
      if {[output_setup_slack $inst] < 2 * $setup_keep} continue
      set original [$inst getMaster]
      $inst swapMaster $slower
      if {[output_setup_slack $inst] < $setup_keep} {
        $inst swapMaster $original
        continue
      }
      incr hold_swaps
      utl::info FLW 992 [format "%s: hold %.1f ps, %s %s now %s" $endpoint $slack $name \
        $master [$slower getName]]
      break
    }
  }
  if {$hold_swaps == $before} break
}

# With both corners loaded, the incremental update after the swaps can
# print a stale worst setup slack (-1537 ps on a latch path, where a fresh
# session of either corner read the unchanged +18.9 ps): the paths are
# reported in full, and the slack that counts is sign-off's.
report_worst_slack -min -digits 2
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 993 "trim: $setup_swaps cells swapped for setup, $slew_swaps drivers for slew, $hold_swaps cells for hold"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
