# tree and slack figures at both corners
source [file join [file dirname [info script]] clock_arrivals.tcl]

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set core [mean_clock_arrival core_clk $corner]
  set axi [mean_clock_arrival axi_clk $corner]
  set offsets {}
  foreach inst [find_macros] {
    set arrival [clock_pin_arrival "[$inst getName]/clk" core_clk $corner]
    lappend offsets [expr {$arrival - $core}]
  }
  set offsets [lsort -real $offsets]
  utl::info FLW 966 [format "%s: mean leaf arrival core_clk %.1f ps, axi_clk %.1f ps, SRAM clocks %.1f to %.1f ps from the core leaves" \
    $corner $core $axi [lindex $offsets 0] [lindex $offsets end]]
  utl::info FLW 967 [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  # spread of the register leaves alone, without SRAMs and clock gates
  foreach clock {core_clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins
    set leaves {}
    dict for {pin corners} $pins {
      lappend leaves [sta::time_sta_ui [dict get $corners $corner]]
    }
    set leaves [lsort -real $leaves]
    utl::info FLW 968 [format "%s: %s register leaves from %.1f to %.1f ps, spread %.1f ps" $corner $clock \
      [lindex $leaves 0] [lindex $leaves end] [expr {[lindex $leaves end] - [lindex $leaves 0]}]]
  }
}

# registers on port paths against the mean of their own clock, as the port
# budgets count them; scan_en and scan_mode reach every flop and are left out
set port_arrivals {}
foreach clock {core_clk axi_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    dict set port_arrivals [sta::get_full_name [$pin instance]] [list $clock $corners $means]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk s_axi_aclk scan_en scan_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst ne "NULL"} {
    dict set port_registers [sta::get_full_name $inst] 1
  }
}
foreach corner {slow fast} {
  set worst 0.0
  set worst_name ""
  set count 0
  foreach inst [dict keys $port_registers] {
    if {![dict exists $port_arrivals $inst]} continue
    lassign [dict get $port_arrivals $inst] clock corners means
    set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
    incr count
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $inst
    }
  }
  utl::info FLW 969 [format "%s: %d port registers, the furthest %.1f ps from its clock's mean (%s)" \
    $corner $count $worst $worst_name]
}
