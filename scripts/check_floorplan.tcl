#!/usr/bin/env tclsh
# usage: check_floorplan.tcl [-placed] ODB CONFIG [CHAIN_FILE]

# run from tclsh, the script starts openroad on itself
if {![namespace exists ::ord]} {
  set placed 0
  if {[lindex $argv 0] eq "-placed"} {
    set placed 1
    set argv [lrange $argv 1 end]
  }
  if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: check_floorplan.tcl \[-placed\] ODB CONFIG \[CHAIN_FILE\]"
    exit 2
  }
  set ::env(CHECK_PLACED) $placed
  set ::env(CHECK_ODB) [file normalize [lindex $argv 0]]
  set ::env(CHECK_CONFIG) [file normalize [lindex $argv 1]]
  set ::env(CHECK_CHAINS) [expr {[llength $argv] == 3 ? [file normalize [lindex $argv 2]] : ""}]
  if {[catch {exec openroad -no_init -exit -threads 1 [file normalize [info script]] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}

set utilization_target 54.0
set utilization_margin 1.0
set aspect_target 2.0
set aspect_margin 0.01
set channel_target 8.0
set channel_margin 0.5
set spare_low 2.0
set spare_high 3.0
set slvt_ceiling 32.0
set chain_count 10
set top_signal_layer 7
set synchronizer_pattern {*u_reset*stage*}
set macro_pairs {
  {u_floor u_log}
  {u_replay_s0_m0 u_replay_s1_m0}
  {u_replay_s0_m1 u_replay_s1_m1}
  {u_acc_ping_0 u_acc_pong_0}
  {u_acc_ping_1 u_acc_pong_1}
  {u_acc_ping_2 u_acc_pong_2}
  {u_acc_ping_3 u_acc_pong_3}
}

set passed 0
set failed 0
proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# flow settings: the design's assignments over the platform's defaults
proc read_settings {file settings} {
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*([?:]?=)\s*(.*?)\s*$} $line -> name kind value]} {
      if {$kind ne "?=" || ![dict exists $settings $name]} {
        dict set settings $name $value
      }
    }
  }
  close $in
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG) {}]
set settings [read_settings $::env(FLOW_HOME)/platforms/asap7/config.mk $settings]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_margin}] outline \
  [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height $aspect]
result [expr {$die_width > $die_height}] orientation \
  [expr {$die_width > $die_height ? "long side runs west to east" : "long side runs south to north"}]

# areas
set macros {}
set macro_area 0.0
set cell_area 0.0
set logic_area 0.0
set spare_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type ne "CORE_WELLTAP" && ![string match ENDCAP* $type]} {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
# cell area still grows after global placement, so only the ceiling holds there
if {$::env(CHECK_PLACED)} {
  result [expr {$utilization <= $utilization_target + $utilization_margin}] utilization "$detail, ceiling only"
} else {
  result [expr {abs($utilization - $utilization_target) <= $utilization_margin}] utilization $detail
}

set spare_share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
result [expr {$spare_share >= $spare_low && $spare_share <= $spare_high}] spares \
  [format "%.2f%% of the cell area (%.1f um2)" $spare_share $spare_area]

set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 0.0}]
result [expr {$slvt_share <= $slvt_ceiling}] slvt \
  [format "%.1f%% of %d cells (taps and fill aside)" $slvt_share $logic_cells]

# macro row
set found [dict create]
set orphans {}
foreach inst $macros {
  set unit ""
  foreach pair $macro_pairs {
    foreach name $pair {
      if {[string match "*${name}.*" [$inst getName]]} {
        set unit $name
      }
    }
  }
  if {$unit eq "" || [dict exists $found $unit]} {
    lappend orphans [$inst getName]
  } else {
    dict set found $unit $inst
  }
}
set missing [lmap name [concat {*}$macro_pairs] {expr {[dict exists $found $name] ? [continue] : $name}}]
result [expr {[llength $missing] == 0 && [llength $orphans] == 0}] macros \
  "[dict size $found] of 14 found[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $orphans] ? ", unexpected $orphans" : ""}]"

if {[llength $missing] == 0} {
  set row {}
  foreach inst $macros {
    lappend row [list $inst [[$inst getBBox] xMin]]
  }
  set row [lmap item [lsort -integer -index 1 $row] {lindex $item 0}]
  set planned [lmap name [concat {*}$macro_pairs] {dict get $found $name}]
  set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
  set south [expr {[llength $bottoms] == 1 && [lindex $bottoms 0] - [$core yMin] <= [ord::microns_to_dbu 1.0]}]
  result $south macro_row [format "bottom edges at %s um, core from %.3f um" \
    [lmap y $bottoms {um $y}] [um [$core yMin]]]
  set unit_of [dict create]
  dict for {unit inst} $found {
    dict set unit_of $inst $unit
  }
  result [expr {$row eq $planned}] macro_order \
    "west to east: [lmap inst $row {dict get $unit_of $inst}]"

  set wrong {}
  set channels {}
  set gaps {}
  set index 0
  foreach inst $planned {
    set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {$index > 0} {
      set west [[lindex $planned [expr {$index - 1}]] getBBox]
      set space [um [expr {[[$inst getBBox] xMin] - [$west xMax]}]]
      if {$index % 2 == 1} {
        lappend channels $space
      } else {
        lappend gaps $space
      }
    }
    incr index
  }
  result [expr {[llength $wrong] == 0}] macro_orientation \
    [expr {[llength $wrong] ? "wrong: $wrong" : "west macro of each pair MY, east R0"}]
  set bad [lmap width $channels {expr {abs($width - $channel_target) <= $channel_margin ? [continue] : $width}}]
  result [expr {[llength $bad] == 0}] macro_channels "pin channels [lsort -unique $channels] um"
  set halo_x [dict get $settings MACRO_ROWS_HALO_X]
  set narrow [lmap width $gaps {expr {$width >= 2 * $halo_x ? [continue] : $width}}]
  result [expr {[llength $narrow] == 0 && [tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps] < 0.11}] \
    macro_gaps "between pairs [lsort -unique $gaps] um"
}

# keep-outs: no row and no cell within the halo of a macro
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set intruders {}
if {$halo_x > 0 && $halo_y > 0} {
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] \
      [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
      [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]]
  }
  set objects {}
  foreach row [$block getRows] {
    lappend objects "row [$row getName]" [$row getBBox]
  }
  # global placement leaves cells overlapping, so cells count only once legalized
  if {!$::env(CHECK_PLACED)} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend objects [$inst getName] [$inst getBBox]
      }
    }
  }
  foreach {name box} $objects {
    foreach keepout $keepouts {
      lassign $keepout macro x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders "$name near $macro"
      }
    }
  }
}
result [expr {$halo_x > 0 && $halo_y > 0 && [llength $intruders] == 0}] keepouts \
  "halo $halo_x x $halo_y um[expr {[llength $intruders] ? ", [llength $intruders] inside, first [lrange $intruders 0 2]" : ", clear"}]"

# pins
set macro_top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}] [$core yMin]]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set want north
  if {[string match in_* $name]} {
    set want west
  } elseif {[string match out_* $name]} {
    set want east
  }
  set edges {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {$want in {west east} && [$box yMin] < $macro_top} {
      lappend edges below_band
    }
  }
  if {$edges ne $want} {
    lappend misplaced "$name ([expr {[llength $edges] ? $edges : "unplaced"}])"
  }
  incr pins
}
result [expr {[llength $misplaced] == 0}] pins \
  "$pins signal pins[expr {[llength $misplaced] ? ", [llength $misplaced] off their edge: [lrange $misplaced 0 4]" : " on their edges"}]"

# routing layers in the settings and in the database
proc layer_level {tech name} {
  set layer [$tech findLayer $name]
  expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}
set too_high {}
foreach name {MAX_ROUTING_LAYER MAX_CLK_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[dict exists $settings $name] && [layer_level $tech [dict get $settings $name]] > $top_signal_layer} {
    lappend too_high "$name = [dict get $settings $name]"
  }
}
if {[$block getMaxRoutingLayer] > $top_signal_layer} {
  lappend too_high "database up to routing level [$block getMaxRoutingLayer]"
}
result [expr {[llength $too_high] == 0}] signal_layers \
  [expr {[llength $too_high] ? $too_high : "M[expr {[$block getMinRoutingLayer]}] to M[$block getMaxRoutingLayer], MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"}]

# supply mesh
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set direction [expr {[$sbox getDX] > [$sbox getDY] ? "horizontal" : "vertical"}]
      dict incr straps "$layer $direction"
    }
  }
  set m8 [expr {[dict exists $straps "M8 horizontal"] ? [dict get $straps "M8 horizontal"] : 0}]
  set m9 [expr {[dict exists $straps "M9 vertical"] ? [dict get $straps "M9 vertical"] : 0}]
  lappend mesh [$net getName] $m8 $m9
}
set ok [expr {[llength $mesh] >= 6}]
set detail {}
foreach {name m8 m9} $mesh {
  if {$m8 == 0 || $m9 == 0} {
    set ok 0
  }
  lappend detail "$name $m8 on M8, $m9 on M9"
}
result $ok supply_straps [expr {[llength $detail] ? [join $detail ", "] : "no supply nets"}]

# scan chains
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan inputs behind a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out $inversions
        }
      } elseif {[regexp {^INV} $master]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out [expr {$inversions + 1}]
        }
      }
    }
  }
  return $found
}

if {$::env(CHECK_CHAINS) eq ""} {
  puts "NOTE chains: no chain file given, chains not checked"
} elseif {![file exists $::env(CHECK_CHAINS)]} {
  result 0 chains "$::env(CHECK_CHAINS) does not exist"
} else {
  set chains [dict create]
  set elements [dict create]
  set in [open $::env(CHECK_CHAINS)]
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} {
      dict set chains [lindex $fields 1] [lrange $fields 2 end]
    } elseif {[regexp {^\d+$} [lindex $fields 0]]} {
      dict lappend elements [lindex $fields 0] [lrange $fields 2 3]
    }
  }
  close $in

  set lengths [lmap {chain record} $chains {lindex $record 2}]
  set balanced [expr {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  result [expr {[dict size $chains] == $chain_count && $balanced}] chain_balance \
    "[dict size $chains] chains of [lsort -integer -unique $lengths] flops"

  # every flop but the synchronizers' on exactly one chain
  set listed [dict create]
  dict for {chain items} $elements {
    foreach item $items {
      if {[lindex $item 0] eq "flop"} {
        dict incr listed [lindex $item 1]
      }
    }
  }
  set off {}
  set twice {}
  set plain {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
      incr scan_flops
      if {![dict exists $listed $name]} {
        lappend off $name
      } elseif {[dict get $listed $name] > 1} {
        lappend twice $name
      }
    } elseif {[regexp {^DFF} $master] && ![string match $synchronizer_pattern $name]} {
      lappend plain $name
    }
  }
  result [expr {[llength $off] + [llength $twice] + [llength $plain] == 0 && $scan_flops == [dict size $listed]}] chain_cover \
    "$scan_flops scan flops, [dict size $listed] listed, [llength $off] off the chains, [llength $twice] listed twice, [llength $plain] plain flops outside the synchronizers"

  # each chain traced in the database from scan_in to scan_out
  set broken {}
  set roots [dict create]
  dict for {chain record} $chains {
    lassign $record port_in port_out flops inversions
    set bterm [$block findBTerm $port_in]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set total 0
    set previous_root ""
    set position 0
    set items [expr {[dict exists $elements $chain] ? [dict get $elements $chain] : {}}]
    set fault ""
    while {$fault eq ""} {
      if {$net eq "NULL"} {
        set fault "open after position $position"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set fault "[llength $loads] scan loads after position $position"
        break
      }
      lassign [lindex $loads 0] kind object inversions_here
      incr total $inversions_here
      if {$kind eq "port"} {
        if {$object ne $port_out} {
          set fault "ends on $object"
        } elseif {$position != [llength $items]} {
          set fault "ends after $position of [llength $items] elements"
        }
        break
      }
      lassign [lindex $items $position] want_kind want_name
      if {$kind ne $want_kind || [$object getName] ne $want_name} {
        set fault "position $position is [$object getName], listed $want_name"
        break
      }
      set clock_net [[$object findITerm CLK] getNet]
      if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [clock_root $clock_net]
      }
      set root [dict get $roots $clock_net]
      if {$kind eq "flop"} {
        incr total
        if {$previous_root ne "" && $root ne $previous_root} {
          set fault "clock changes from $previous_root to $root at position $position without a lockup latch"
          break
        }
        set previous_root $root
        set net [[$object findITerm QN] getNet]
      } else {
        set previous_root ""
        set net [[$object findITerm Q] getNet]
      }
      incr position
    }
    if {$fault eq "" && $total % 2 != $inversions % 2} {
      set fault "inverts $total times, listed $inversions"
    }
    if {$fault eq "" && [llength $items] > 0 && [string match $synchronizer_pattern [lindex $items end 1]]} {
      set fault "ends on a synchronizer stage"
    }
    if {$fault ne ""} {
      lappend broken "chain $chain: $fault"
    }
  }
  result [expr {[llength $broken] == 0}] chain_trace \
    [expr {[llength $broken] ? [join $broken "; "] : "every chain runs from scan_in to scan_out as listed"}]
}

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
