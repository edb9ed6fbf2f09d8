# settings, which a hook may set beforehand
if {![info exists ::scan_exclude]} {
  set ::scan_exclude {*u_reset*stage*}
}
if {![info exists ::scan_chain_count]} {
  set ::scan_chain_count 10
}
if {![info exists ::scan_chain_file]} {
  if {[info exists ::env(RESULTS_DIR)]} {
    set ::scan_chain_file $::env(RESULTS_DIR)/scan_chains.txt
  } else {
    set ::scan_chain_file scan_chains.txt
  }
}

# port that clocks a net, through buffers and clock gates
proc scan_clock_root {net} {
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

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nearest-neighbour order of the flops, starting next to a point
proc scan_tour {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[scan_centre $inst]]
  }
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_place_at {inst anchor} {
  $inst setOrient [$anchor getOrient]
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set db [ord::get_db]

# the Vt that most flops have, which is the design's first
set flavours [dict create R 0]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF).*_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> - flavour]} {
    dict incr flavours $flavour
  }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]

# scan flops by clock domain
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [scan_clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  if {$root eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

# larger domain first, so that each later one sits at a chain's end
set domain_order {}
set total 0
dict for {root flops} $domains {
  lappend domain_order [list $root [llength $flops]]
  incr total [llength $flops]
}
set domain_order [lmap item [lsort -integer -decreasing -index 1 $domain_order] {lindex $item 0}]
set chains $::scan_chain_count
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# chain lengths within one flop, cut into domain segments
set segments {}
set domain_index 0
set domain_left [llength [dict get $domains [lindex $domain_order 0]]]
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$total / $chains + ($c < $total % $chains)}]
  set chain {}
  while {$length > 0} {
    if {$domain_left == 0} {
      incr domain_index
      set domain_left [llength [dict get $domains [lindex $domain_order $domain_index]]]
    }
    set take [expr {min($length, $domain_left)}]
    lappend chain [list [lindex $domain_order $domain_index] $take]
    incr length -$take
    incr domain_left -$take
  }
  lappend segments $chain
}

# each domain cut into strips from west to east; the strip of the segment
# that continues into the next domain is put nearest that domain's flops
set members [dict create]
foreach root $domain_order {
  set parts {}
  set c 0
  foreach chain $segments {
    set s 0
    foreach segment $chain {
      if {[lindex $segment 0] eq $root} {
        lappend parts [list $c $s [lindex $segment 1] [expr {$s < [llength $chain] - 1}]]
      }
      incr s
    }
    incr c
  }
  set flops {}
  foreach inst [dict get $domains $root] {
    lappend flops [list $inst [lindex [scan_centre $inst] 0]]
  }
  set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]

  set handover [lsearch -index 3 $parts 1]
  set next [lindex $domain_order [expr {[lsearch $domain_order $root] + 1}]]
  if {$handover >= 0 && $next ne ""} {
    set sum 0
    foreach inst [dict get $domains $next] {
      incr sum [lindex [scan_centre $inst] 0]
    }
    set next_x [expr {$sum / [llength [dict get $domains $next]]}]
    set before 0
    foreach inst $flops {
      if {[lindex [scan_centre $inst] 0] < $next_x} {
        incr before
      }
    }
    set part [lindex $parts $handover]
    set parts [lreplace $parts $handover $handover]
    set position 0
    set count 0
    foreach other $parts {
      if {$count + [lindex $other 2] / 2 > $before} {
        break
      }
      incr count [lindex $other 2]
      incr position
    }
    set parts [linsert $parts $position $part]
  }

  set first 0
  foreach part $parts {
    lassign $part c s count
    set last [expr {$first + $count - 1}]
    dict set members "$c $s" [lrange $flops $first $last]
    set first [expr {$last + 1}]
  }
}

# chains to port pairs by position, both west to east
set ports {}
for {set i 0} {$i < $chains} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$block findBTerm "scan_out\[$i\]"] eq "NULL"} {
    error "scan_stitch: scan_in\[$i\] or scan_out\[$i\] is missing"
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
  }
  if {$placed} {
    set box [$bterm getBBox]
    lappend ports [list $i [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lappend ports [list $i 0 ""]
  }
}

# unplaced ports keep their index order and are taken to lie on the north
# edge above their chain
set ports [lsort -integer -index 1 $ports]
set places {}
for {set c 0} {$c < $chains} {incr c} {
  set sum 0
  set count 0
  set s 0
  foreach segment [lindex $segments $c] {
    foreach inst [dict get $members "$c $s"] {
      incr sum [lindex [scan_centre $inst] 0]
      incr count
    }
    incr s
  }
  lappend places [list $c [expr {$sum / $count}]]
}
set places [lsort -integer -index 1 $places]
set port_of [dict create]
foreach place $places port $ports {
  dict set port_of [lindex $place 0] $port
}

# order and connect each chain
set records [dict create]
set lockups 0
for {set c 0} {$c < $chains} {incr c} {
  lassign [dict get $port_of $c] port x y
  if {$y eq ""} {
    set x [lindex [lsearch -inline -index 0 $places $c] 1]
    set y [[$block getCoreArea] yMax]
  }
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }

  set elements {}
  set previous ""
  set s 0
  foreach segment [lindex $segments $c] {
    set root [lindex $segment 0]
    if {$previous ne ""} {
      lassign [scan_centre $previous] x y
    }
    set order [scan_tour [dict get $members "$c $s"] $x $y]

    # a lockup latch on the launching flop's clock holds the bit for the
    # half cycle in which the other domain's tree may still be late
    if {$previous ne ""} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$port]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${port}_q]
      [$latch findITerm Q] connect $net
      scan_place_at $latch $previous
      lappend elements [list lockup $latch [lindex $elements end 2]]
      incr lockups
    }

    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [scan_net_of $block [$inst findITerm QN] scan_chain${port}_[llength $elements]]
      lappend elements [list flop $inst $root]
      set previous $inst
    }
    incr s
  }

  # the RTL drives scan_out from a tie cell, here through buffers
  set load ""
  set drive [$scan_out getNet]
  while 1 {
    set driver ""
    foreach iterm [$drive getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: scan_out\[$port\] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      error "scan_stitch: scan_out\[$port\] is driven by $master [$inst getName]"
    }
    set load [$inst findITerm A]
    set drive [$load getNet]
  }
  set tie $inst
  if {$load eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
    $driver disconnect
    [$buffer findITerm Y] connect $drive
    set load [$buffer findITerm A]
    scan_place_at $buffer $previous
  } else {
    $load disconnect
  }
  $load connect $net
  set tie_net [[$tie getFirstOutput] getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set flops [llength [lsearch -all -index 0 $elements flop]]
  set record [list "chain $port scan_in\[$port\] scan_out\[$port\] $flops $flops"]
  set k 0
  foreach element $elements {
    lassign $element kind inst root
    lappend record "$port $k $kind [$inst getName] $root"
    incr k
  }
  dict set records $port $record
}

set chain_file [open $::scan_chain_file w]
puts $chain_file "# chain scan_in scan_out flops inversions, then chain position kind instance clock"
foreach port [lsort -integer [dict keys $records]] {
  puts $chain_file [join [dict get $records $port] \n]
}
close $chain_file

set lengths {}
foreach chain $segments {
  set sum 0
  foreach segment $chain {
    incr sum [lindex $segment 1]
  }
  lappend lengths $sum
}
puts "scan_stitch: $total flops in $chains chains of [lsort -integer -unique $lengths], $lockups lockup latches"
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] flops on $root"
}
puts "scan_stitch: chains written to $::scan_chain_file"
