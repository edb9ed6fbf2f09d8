# settings, which a hook may set beforehand
if {![info exists ::spare_fraction]} {
  # share of the cell area at creation; repair, the clock tree and hold
  # buffers add cells later, and 3.3% here still read 3.25% after placement
  set ::spare_fraction 0.026
}
if {![info exists ::spare_clusters]} {
  # the phase register in the turnaround and the STATUS bits in the register file
  set ::spare_clusters {
    {*u_turnaround*phase*}
    {*u_regs*status* *u_regs*framing* *u_regs*overflow*}
  }
}
if {![info exists ::spare_cluster_groups]} {
  set ::spare_cluster_groups 3
}
if {![info exists ::spare_clock_port]} {
  set ::spare_clock_port clk
}
if {![info exists ::spare_map_file]} {
  if {[info exists ::env(RESULTS_DIR)]} {
    set ::spare_map_file $::env(RESULTS_DIR)/spare_cells.csv
  } else {
    set ::spare_map_file spare_cells.csv
  }
}

# one group: kind, master stem, count, tie value of its inputs
set spare_group {
  nand2 NAND2x1 3 1
  nor2 NOR2x1 3 0
  inv INVx1 3 0
  aoi22 AOI22x1 2 1
  oai22 OAI22x1 2 0
  mux2 AO22x1 2 0
  buf BUFx2 2 0
  flop SDFHx1 2 0
}
set spare_tie_fanout 8

proc spare_write_map {block file} {
  set lines {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend lines [format "%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set out [open $file w]
  puts $out "name,master,x_um,y_um"
  puts $out [join [lsort $lines] \n]
  close $out
}

proc spare_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set block [ord::get_db_block]
set db [ord::get_db]

# spares already in the database: only refresh the map
set existing 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr existing
  }
}
if {$existing > 0} {
  spare_write_map $block $::spare_map_file
  puts "spare_cells: $existing spare cells present, map written to $::spare_map_file"
  return
}

# the Vt that most flops have, which is the design's first
set flavours [dict create R 0]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF).*_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> - flavour]} {
    dict incr flavours $flavour
  }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set masters [dict create]
foreach stem [concat [lmap {kind stem count tie} $spare_group {set stem}] TIELOx1 TIEHIx1] {
  set master [$db findMaster ${stem}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spare_cells: ${stem}_ASAP7_75t_$vt is not loaded"
  }
  dict set masters $stem $master
}

# cell area without taps and fill, the top of the macro row, and what
# already holds sites
set cell_area 0.0
set macro_top ""
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set top [[$inst getBBox] yMax]
    if {$macro_top eq "" || $top > $macro_top} {
      set macro_top $top
    }
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* [$master getType]]} {
    set cell_area [expr {$cell_area + [spare_area $master]}]
  }
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# area of one group with its ties
set group_area 0.0
set group_width 0
set pins_high 0
set pins_low 0
foreach {kind stem count tie} $spare_group {
  set master [dict get $masters $stem]
  set group_area [expr {$group_area + $count * [spare_area $master]}]
  incr group_width [expr {$count * [$master getWidth]}]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
        && [$mterm getName] ni {SE SI}} {
      incr inputs
    }
  }
  if {$tie} {
    incr pins_high [expr {$count * $inputs}]
  } else {
    incr pins_low [expr {$count * $inputs}]
  }
}
set ties_high [expr {($pins_high + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set ties_low [expr {($pins_low + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set group_area [expr {$group_area + $ties_high * [spare_area [dict get $masters TIEHIx1]] \
  + $ties_low * [spare_area [dict get $masters TIELOx1]]}]
incr group_width [expr {$ties_high * [[dict get $masters TIEHIx1] getWidth] \
  + $ties_low * [[dict get $masters TIELOx1] getWidth]}]

set target [expr {$::spare_fraction * $cell_area / (1.0 - $::spare_fraction)}]
set groups [expr {max(1, int(round($target / $group_area)))}]

# band above the macro row
set core [$block getCoreArea]
set band_x0 [$core xMin]
set band_x1 [$core xMax]
set band_y0 [expr {$macro_top eq "" ? [$core yMin] : $macro_top}]
set band_y1 [$core yMax]

# cluster centres at the flops of the registers that the metal changes will patch
set centres {}
foreach patterns $::spare_clusters {
  set sum_x 0
  set sum_y 0
  set found 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr found
        break
      }
    }
  }
  if {$found == 0} {
    error "spare_cells: no placed instance matches $patterns"
  }
  for {set k 0} {$k < $::spare_cluster_groups} {incr k} {
    lappend centres [expr {$sum_x / $found}] [expr {$sum_y / $found}]
  }
}

# the rest spread evenly over the band
set spread [expr {max(0, $groups - [llength $centres] / 2)}]
if {$spread > 0} {
  set band_width [expr {$band_x1 - $band_x0}]
  set band_height [expr {$band_y1 - $band_y0}]
  set columns [expr {max(1, int(ceil(sqrt($spread * double($band_width) / $band_height))))}]
  set rows [expr {int(ceil(double($spread) / $columns))}]
  for {set k 0} {$k < $spread} {incr k} {
    set row [expr {$k / $columns}]
    set column [expr {$k % $columns}]
    set in_row [expr {$row == $rows - 1 ? $spread - $row * $columns : $columns}]
    lappend centres \
      [expr {$band_x0 + int(($column + 0.5) * $band_width / $in_row)}] \
      [expr {$band_y0 + int(($row + 0.5) * $band_height / $rows)}]
  }
}

# free stretch of sites nearest a point, on the rows of the band
proc spare_spot {block taken x y width band_y0} {
  set candidates {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < $band_y0} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    if {$row_end - $row_x < $width} {
      continue
    }
    lappend candidates [list [expr {abs($row_y - $y)}] $row_x $row_y $row_end $site [$row getOrient]]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - row_x row_y row_end site orient
    set start [expr {$x - $width / 2}]
    set start [expr {$row_x + max(0, min(($start - $row_x) / $site, ($row_end - $width - $row_x) / $site)) * $site}]
    set busy {}
    if {[dict exists $taken $row_y]} {
      set busy [dict get $taken $row_y]
    }
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < $row_x || $right > $row_end} {
          continue
        }
        set free 1
        foreach span $busy {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $left $row_y $orient]
        }
      }
    }
  }
  error "spare_cells: no free row space near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

set clock_net [[$block findBTerm $::spare_clock_port] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# each group on one row, ties at its west end, fixed so that the placers
# keep the spread
set created 0
set group 0
foreach {centre_x centre_y} $centres {
  set prefix [format "spare_g%03d" $group]
  lassign [spare_spot $block $taken $centre_x $centre_y $group_width $band_y0] x y orient
  dict lappend taken $y [list $x [expr {$x + $group_width}]]

  set cells {}
  set ties [dict create 1 {} 0 {}]
  foreach value {1 0} stem {TIEHIx1 TIELOx1} level {high low} count [list $ties_high $ties_low] {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [dict get $masters $stem] ${prefix}_tie${level}_$k]
      set net [odb::dbNet_create $block ${prefix}_${level}_$k]
      [$inst getFirstOutput] connect $net
      $inst setDoNotTouch 1
      lappend cells $inst
      dict lappend ties $value [list $net 0]
    }
  }

  foreach {kind stem count tie} $spare_group {
    set master [dict get $masters $stem]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default {
            # least loaded tie of the wanted value
            set list [dict get $ties $tie]
            set best 0
            for {set t 1} {$t < [llength $list]} {incr t} {
              if {[lindex $list $t 1] < [lindex $list $best 1]} {
                set best $t
              }
            }
            lassign [lindex $list $best] net load
            $iterm connect $net
            dict set ties $tie [lreplace $list $best $best [list $net [incr load]]]
          }
        }
      }
      # the tree builder must still reach the spare flops
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }

  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    incr created
  }
  dict for {value list} $ties {
    foreach item $list {
      [lindex $item 0] setDoNotTouch 1
    }
  }
  incr group
}

spare_write_map $block $::spare_map_file
puts [format "spare_cells: %d groups, %d cells, %.1f um2 against %.1f um2 of cells (%.2f%%)" \
  $group $created [expr {$group * $group_area}] $cell_area \
  [expr {100.0 * $group * $group_area / ($cell_area + $group * $group_area)}]]
puts "spare_cells: map written to $::spare_map_file"
