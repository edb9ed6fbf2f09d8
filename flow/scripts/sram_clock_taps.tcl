# Each SRAM's clock gate is fed from the tree net that passes a buffer near
# the SRAM, the one whose arrival there is nearest sram_clock_lead plus the
# gate's delay ahead of the mean register leaf at the fast corner, where the
# SRAMs' 50 ps input hold binds. The gate is placed at the SRAM's clock pin,
# so that its clock pin hides the SRAM pin's 25 fF from the tree. Short stubs
# come first because their wire loads the tree too. An SRAM clocked ahead of
# its registers needs no hold buffers on its inputs, and its read path gains.
set sram_clock_lead 50.0
set sram_gate_delay 15.0
set sram_tap_reach 30.0
set sram_tap_tolerance 10.0

proc clock_tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    lappend found $inst
    lappend found {*}[clock_tree_buffers $output]
  }
  return $found
}

source [file join [file dirname [info script]] clock_arrivals.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_fast [mean_clock_arrival core_clk fast]
set tap_target [expr {$leaf_fast - $sram_clock_lead - $sram_gate_delay}]

set taps {}
foreach entry $::sram_clock_pins {
  lassign $entry name root macro
  set gate [$block findInst $name]
  set iterm [$gate findITerm CLK]
  lassign [[[$block findInst $macro] findITerm clk] getAvgXY] - pin_x pin_y

  # the buffer nearest the target within reach, then within wider ones
  set buffers {}
  foreach buffer [clock_tree_buffers [$block findNet $root]] {
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {![info exists tap_arrivals($buffer)]} {
      set tap_arrivals($buffer) [clock_pin_arrival "[$buffer getName]/A" core_clk fast]
    }
    set arrival $tap_arrivals($buffer)
    if {$arrival ne ""} {
      lappend buffers [list $buffer [expr {abs($arrival - $tap_target)}] $arrival $distance]
    }
  }
  set best ""
  foreach reach [list $sram_tap_reach [expr {2 * $sram_tap_reach}] [expr {5 * $sram_tap_reach}]] {
    foreach candidate $buffers {
      if {[lindex $candidate 3] <= $reach && ($best eq "" || [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
    if {$best ne "" && [lindex $best 1] <= $sram_tap_tolerance} break
  }
  if {$best eq ""} {
    utl::error FLW 951 "no clock buffer found for the SRAM $name on $root"
  }
  lassign $best buffer miss arrival distance
  set tap_net [[$buffer findITerm A] getNet]
  $iterm connect $tap_net
  $gate setLocation $pin_x [expr {$pin_y + 5 * $dbu / 2}]
  utl::info FLW 952 [format "%s clock from the net into %s, %.1f ps at the fast corner, %.1f um away" \
    $macro [$buffer getName] $arrival $distance]
}

# the gates are legalized with the repair buffers
estimate_parasitics -placement
