# landing checks on the globally placed database, one mode at a time:
# unconstrained endpoints, illegal macros and unconnected supplies. A
# constraint that matches nothing shows as an STA "not found" warning in the
# log, which the Makefile rejects.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set mode $::env(CHECK_MODE)
read_sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
set failures 0

# endpoints, in the functional mode only: with scan_en held at 1, OpenSTA
# passes no clock edge through the clock gates, so shift leaves the flops
# behind them untimed here, and the early sign-off run judges that mode
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set setup_report [sta::redirect_string_end]
  if {[string trim $setup_report] ne ""} {
    puts $setup_report
    incr failures
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [find_macros] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 940 "$name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 941 "$name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 942 "$name is off the manufacturing grid"
    incr failures
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      utl::warn FLW 943 "$name overlaps $other_name"
      incr failures
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies, on the grid alone, since global placement is not legal yet
set supply_check_cells 0
if {[catch {source [file join [file dirname [info script]] supply_check.tcl]} message]} {
  puts $message
  incr failures
}

if {$failures} {
  utl::error FLW 949 "flow check of mode $mode: $failures failures"
}
utl::info FLW 948 "flow check of mode $mode: clean"
