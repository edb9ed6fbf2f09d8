# slow-corner timing and utilization of the placed design
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1

set block [ord::get_db_block]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
set core [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
utl::info FLW 930 [format "%d cells of %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $count [expr {$cells / $scale}] [expr {$macros / $scale}] [expr {$core / $scale}] \
  [expr {100.0 * ($cells + $macros) / $core}]]

# every cell on the rails after legalization
set supply_check_cells 1
source [file join [file dirname [info script]] supply_check.tcl]
