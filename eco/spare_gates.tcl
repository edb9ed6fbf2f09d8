# spare gates used by each change, and the nets to route again
set ::eco_spares [dict create]
set ::eco_nets [dict create]

proc spare_map_read {file} {
  set map [dict create]
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name master
    dict set map $name $master
  }
  close $in
  return $map
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A spare is free while every data input is still on a tie cell. The scan
# and clock pins of a spare flop are never moved, so that it stays clocked
# and on its chain.
proc spare_take {name} {
  set block [ord::get_db_block]
  if {![dict exists $::spare_map $name]} {
    error "eco: $name is not in the spare map"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $::spare_map $name]} {
    error "eco: $name is missing or not a [dict get $::spare_map $name]"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {SE SI}} {
      continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
    if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
      error "eco: $name is already in use"
    }
  }
  $inst setDoNotTouch 0
  dict lappend ::eco_spares $::eco_change $name
  return $inst
}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] 1
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  eco_touch $net
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

# the database keeps brackets in names escaped
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc register_output {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return [[$inst findITerm QN] getNet]
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL" || [net_driver $net] eq "NULL"} {
    error "eco: no driven net $name"
  }
  return $net
}

# loads of a net through the buffers that repair and hold fixing put on it
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net of the other polarity: an inverter behind the net's buffers
proc inverted_net {net} {
  foreach iterm [buffered_loads $net] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "eco: no inverter on [$net getName]"
}

# whether an input pin reaches one of the targets ("instance pin") through
# at most depth further gates
proc reaches {iterm targets depth} {
  set inst [$iterm getInst]
  if {[list [$inst getName] [[$iterm getMTerm] getName]] in $targets} {
    return 1
  }
  set master [[$inst getMaster] getName]
  if {$depth == 0 || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal] && [reaches $load $targets [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# nets in the fan-in of a net, itself included, through at most depth gates
proc fanin_nets {net depth} {
  set nets [list $net]
  set driver [net_driver $net]
  if {$depth == 0 || $driver eq "NULL" || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    return $nets
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[fanin_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

# registers in the fan-in of a net by their RTL names, through at most depth
# gates; a deeper cone adds "?"
proc fanin_registers {net depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    return [list [regsub {\$.*$} [string map {\\ {}} [$driver getName]] {}]]
  }
  if {$depth == 0} {
    return ?
  }
  set registers {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $registers]
}
