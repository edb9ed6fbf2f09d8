# clock arrivals as the port budgets measure them
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc clock_pin_arrival {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}
