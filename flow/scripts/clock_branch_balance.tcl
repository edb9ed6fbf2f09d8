# The tree builder pads its trees with delay buffers from its own estimate of
# the gated branches. The padding is taken out, and the branches (each clock
# gate, and the free register tree) are padded again from their mean
# register arrivals at the slow corner, up to the latest one. A branch is
# padded at its entry, which also delays the gated branches below it, so
# each entry gets what the earliest branch below it still lacks.
source [file join [file dirname [info script]] clock_arrivals.tcl]

set block [ord::get_db_block]
set branch_pad_cell BUFx4_ASAP7_75t_SL

# padding of the tree builder
set padding {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend padding [$inst getName]
  }
}
if {[llength $padding]} {
  remove_buffers {*}$padding
}
estimate_parasitics -placement

# a branch starts at a clock gate; above the gates is the free tree
proc clock_branch {net} {
  if {[info exists ::clock_branch_of($net)]} {
    return $::clock_branch_of($net)
  }
  set branch free
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [$inst getName]
    } elseif {[string match BUF* $master]} {
      set branch [clock_branch [[$inst findITerm A] getNet]]
    }
  }
  set ::clock_branch_of($net) $branch
  return $branch
}

proc clock_branch_entry_iterm {branch} {
  return [[[ord::get_db_block] findInst $branch] findITerm CLK]
}

proc clock_branch_means {} {
  array unset ::clock_branch_of
  lassign [::clock_arrival::measure core_clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    dict lappend arrivals $branch [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {branch values} $arrivals {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# the free registers are padded above the highest buffer that feeds only them
proc free_entry_iterm {} {
  array unset shared
  foreach net [array names ::clock_branch_of] {
    set name $::clock_branch_of($net)
    if {$name eq "free"} continue
    set up [[clock_branch_entry_iterm $name] getNet]
    while {$up ne "NULL" && ![info exists shared($up)]} {
      set shared($up) 1
      set driver [$up getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set up [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set up [[$inst findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  foreach net [array names ::clock_branch_of] {
    if {$::clock_branch_of($net) eq "free" && ![info exists shared($net)]} break
  }
  while 1 {
    set inst [[$net getFirstOutput] getInst]
    set input [[$inst findITerm A] getNet]
    if {[info exists shared($input)] || [$input getFirstOutput] eq "NULL"} {
      return [$inst findITerm A]
    }
    set net $input
  }
}

proc pad_clock_entry {branch stages cell name} {
  if {$branch eq "free"} {
    set iterm [free_entry_iterm]
  } else {
    set iterm [clock_branch_entry_iterm $branch]
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] - x y
  for {set k 0} {$k < $stages} {incr k} {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
      -buffer_name ${name}_$k
  }
}

proc pad_clock_branches {means latest step cell prefix rounding} {
  # parent of each branch, and the least that each subtree lacks
  set parent {}
  set lack {}
  dict for {branch mean} $means {
    dict set lack $branch [expr {$latest - $mean}]
  }
  foreach branch [dict keys $means] {
    if {$branch eq "free"} continue
    set above [clock_branch [[clock_branch_entry_iterm $branch] getNet]]
    if {$above ne "free"} {
      dict set parent $branch $above
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {branch above} $parent {
      set below [dict get $lack $branch]
      if {![dict exists $lack $above] || [dict get $lack $above] > $below} {
        dict set lack $above $below
        set changed 1
      }
    }
  }

  # top down, less what the branches above have had
  set given {}
  set inserted 0
  set pending [dict keys $lack]
  while {[llength $pending]} {
    set next {}
    foreach branch $pending {
      set above_given 0.0
      set ready 1
      set up $branch
      while {[dict exists $parent $up]} {
        set up [dict get $parent $up]
        if {![dict exists $given $up]} {
          set ready 0
          break
        }
        set above_given [expr {$above_given + [dict get $given $up]}]
      }
      if {!$ready} {
        lappend next $branch
        continue
      }
      set stages [expr {int(floor(([dict get $lack $branch] - $above_given) / $step + $rounding))}]
      dict set given $branch [expr {max(0, $stages) * $step}]
      if {$stages <= 0} continue
      pad_clock_entry $branch $stages $cell ${prefix}_$inserted
      incr inserted $stages
    }
    set pending $next
  }
  return $inserted
}

set means [clock_branch_means]
utl::info FLW 956 [format "%d delay buffers of the tree builder removed, %d branches from %.1f to %.1f ps" \
  [llength $padding] [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
  [tcl::mathfunc::max {*}[dict values $means]]]

# one stage on the earliest branch gives the step, then the rest are
# padded short rather than over, and topped up once
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
set before [dict get $means $earliest]
pad_clock_entry $earliest 1 $branch_pad_cell clock_pad_first
set inserted 1
estimate_parasitics -placement
set means [clock_branch_means]
set step [expr {max(5.0, [dict get $means $earliest] - $before)}]
incr inserted [pad_clock_branches $means $latest $step $branch_pad_cell clock_pad 0.3]
estimate_parasitics -placement
set means [clock_branch_means]
incr inserted [pad_clock_branches $means $latest $step $branch_pad_cell clock_pad_again 0.4]
estimate_parasitics -placement
set means [clock_branch_means]
utl::info FLW 958 [format "%d padding buffers of %.1f ps, branches now from %.1f to %.1f ps at the slow corner" \
  $inserted $step [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
