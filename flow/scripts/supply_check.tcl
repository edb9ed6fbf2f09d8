# every supply pin on its net, and each net in one piece. Cell rails are traced
# only on a legal placement, when the caller sets supply_check_cells.
set placed [expr {[info exists supply_check_cells] && $supply_check_cells}]
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {$placed} {
    set traced [check_power_grid -net $net]
  } else {
    set traced [check_power_grid -net $net -floorplanning]
  }
  if {!$traced} {
    incr unconnected
  }
}
if {$unconnected} {
  utl::error FLW 921 "$unconnected supply connections are missing"
}
