set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set config [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "$project/signoff/stockerau_avg.common.toml"}]

# typical corner
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(IR_ODB)
read_sdc $project/flow/constraints/func.sdc

# the platform gives M8 and M9 no resistance. Sign-off takes 0.01 ohm/um at
# the minimum width, 0.4 ohm a square.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# cell power comes from the workload's VCD or SAIF when given, else from the
# same toggle rate on every net. OpenSTA's propagation from the inputs is not
# used, because it adds the densities at each XOR and put adder cells at 30
# times the average.
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set scope {}
  if {[info exists ::env(IR_SCOPE)] && $::env(IR_SCOPE) ne ""} {
    set scope [list -scope $::env(IR_SCOPE)]
  }
  if {[string match *.saif* $::env(IR_ACTIVITY)]} {
    read_saif {*}$scope $::env(IR_ACTIVITY)
  } else {
    read_vcd {*}$scope $::env(IR_ACTIVITY)
  }
} else {
  set toggle 0.5
  if {[info exists ::env(IR_TOGGLE)] && $::env(IR_TOGGLE) ne ""} {
    set toggle $::env(IR_TOGGLE)
  }
  set_power_activity -global -activity $toggle
  utl::info FLW 983 "no activity file, every net at $toggle toggles a cycle"
}
report_power

# macros at the specification's figures
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 6.0e-3 }
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
  }
}

# feed points from the sign-off configuration's [power] sources, all on M9
proc read_sources {config net} {
  set points {}
  set inside 0
  set in [open $config]
  while {[gets $in line] >= 0} {
    if {[regexp "^sources\\.$net\\s*=" $line]} {
      set inside 1
    }
    if {$inside} {
      foreach {all layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
        if {$layer ne "M9"} {
          utl::error FLW 980 "$net feed point ($x, $y) is on $layer, not on M9"
        }
        lappend points $x $y
      }
      if {[regexp {^\s*\]} $line]} break
    }
  }
  close $in
  if {[llength $points] == 0} {
    utl::error FLW 981 "$config has no sources.$net"
  }
  return $points
}

set supply 0.70
set rails {VDD VSS}
foreach net $rails {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set points [read_sources $config $net]
  set out [open $net.vsrc.csv w]
  # a square of 1 um round each point, inside the narrowest strap
  foreach {x y} $points {
    puts $out "$x,$y,1.0,$voltage"
  }
  close $out
  utl::info FLW 982 "$net fed at [expr {[llength $points] / 2}] points"
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $net.vsrc.csv -voltage_file $net.pins.csv
}

# the nodes above the cell rails are not reachable from Tcl. The caller writes
# NET.nodes.csv (layer, x and y in dbu, drop in volts) from the Python
# interface after the analysis, then calls this.
proc read_nodes {net} {
  global mesh nodes
  set mesh($net) {0.0 0 0}
  array unset nodes
  set in [open $net.nodes.csv]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] layer x y drop
    switch $layer {
      M5 {
        lappend nodes([expr {$x / 1000}],[expr {$y / 1000}]) [list $x $y $drop]
        lappend nodes(row,[expr {$y / 270}]) [list $x $drop]
      }
      M8 -
      M9 {
        if {$drop > [lindex $mesh($net) 0]} {
          set mesh($net) [list $drop $x $y]
        }
        if {$layer eq "M8"} {
          lappend nodes(M8) [list $x $y $drop]
        }
      }
    }
  }
  close $in
  foreach key [array names nodes row,*] {
    set nodes($key) [lsort -integer -index 0 $nodes($key)]
  }
}

proc report_shares {} {
  global rails supply mesh nodes
  # shares of the 2% limit
  set budgets [dict create mesh 9.0 via 2.1 rail 2.9 total [expr {$supply * 20.0}]]
  set titles [dict create mesh "mesh and bumps" via "via stacks" rail "rails and ties" total "total"]
  set failed 0
  foreach net $rails {
    read_nodes $net
    set worst [dict create mesh $mesh($net)]

    # via stacks: M5 and M8 nodes of one stack lie within 0.3 um of each other
    set via {0.0 0 0}
    foreach node $nodes(M8) {
      lassign $node x y drop
      for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
          set key [expr {$x / 1000 + $i}],[expr {$y / 1000 + $j}]
          if {![info exists nodes($key)]} continue
          foreach lower $nodes($key) {
            lassign $lower lx ly ldrop
            if {abs($lx - $x) <= 300 && abs($ly - $y) <= 300 && $ldrop - $drop > [lindex $via 0]} {
              set via [list [expr {$ldrop - $drop}] $x $y]
            }
          }
        }
      }
    }
    dict set worst via $via

    # rails and ties: each cell pin against the nearest M5 node on its row
    set rail {0.0 0 0}
    set total {0.0 0 0}
    set in [open $net.pins.csv]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] inst pin layer px py volts
      set x [expr {round($px * 1000)}]
      set y [expr {round($py * 1000)}]
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      if {$drop > [lindex $total 0]} {
        set total [list $drop $x $y]
      }
      set nearest {}
      foreach row [list [expr {$y / 270 - 1}] [expr {$y / 270}] [expr {$y / 270 + 1}]] {
        if {![info exists nodes(row,$row)]} continue
        set row_nodes $nodes(row,$row)
        set k [lsearch -bisect -integer -index 0 $row_nodes $x]
        foreach candidate [lrange $row_nodes [expr {max($k, 0)}] [expr {$k + 1}]] {
          lassign $candidate nx ndrop
          set distance [expr {abs($nx - $x)}]
          if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $ndrop]
          }
        }
      }
      if {$nearest ne "" && $drop - [lindex $nearest 1] > [lindex $rail 0]} {
        set rail [list [expr {$drop - [lindex $nearest 1]}] $x $y]
      }
    }
    close $in
    dict set worst rail $rail
    dict set worst total $total

    foreach share {mesh via rail total} {
      lassign [dict get $worst $share] drop x y
      set millivolts [expr {$drop * 1000.0}]
      set budget [dict get $budgets $share]
      set verdict [expr {$millivolts > $budget ? "FAIL" : "pass"}]
      if {$millivolts > $budget} {
        set failed 1
      }
      puts [format "%-4s %-15s %6.2f mV (%4.2f%%)  budget %5.2f mV  at (%.3f, %.3f)  %s" $net \
        [dict get $titles $share] $millivolts [expr {$millivolts / $supply / 10.0}] $budget \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $verdict]
    }
  }
  if {$failed} {
    puts "ir shares: FAIL"
    exit 1
  }
  puts "ir shares: pass"
}
