# reset synchronizer stages stay plain flops
if {![info exists ::scan_exclude]} {
  set ::scan_exclude {*u_reset*stage*}
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan_replace crashes on asap7 and DFFHQN has no SE or SI, so each flop is
# rebuilt as its SDFH twin under the same name and with the same nets
proc scan_swap_flop {block inst master} {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  if {$status ne "NONE"} {
    $twin setPlacementStatus $status
  }
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# flops to swap
set flops {}
set foreign {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_excluded [$inst getName]]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend foreign "[$inst getName] ($master)"
  }
}

# a DFFHQx4 or a falling-edge flop has no scan twin with the same function
if {[llength $foreign] > 0} {
  error "scan_replace: [llength $foreign] sequential cells have no scan twin: [lrange $foreign 0 9]"
}

set swapped [dict create]
foreach {inst twin_name} $flops {
  set master [$db findMaster $twin_name]
  if {$master eq "NULL"} {
    error "scan_replace: $twin_name is not loaded"
  }
  set twin [scan_swap_flop $block $inst $master]
  [$twin findITerm SE] connect $scan_enable
  dict incr swapped $twin_name
}

dict for {name count} $swapped {
  puts "scan_replace: $count x $name"
}
puts "scan_replace: [dict size $swapped] masters, [expr {[llength $flops] / 2}] flops swapped"
