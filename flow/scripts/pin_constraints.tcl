# data ports on the west and east edges within the band above the macro row,
# AXI4-Lite, clocks, resets and scan on the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set macro_top 0
foreach inst [find_macros] {
  set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set band_low [expr {($macro_top + 2 * $dbu) / double($dbu)}]
set band_high [expr {([$die yMax] - 2 * $dbu) / double($dbu)}]

set west {}
set east {}
set north {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match out_* $name]} {
    lappend east $name
  } elseif {$name in {clk s_axi_aclk}} {
    continue
  } else {
    lappend north $name
  }
}

set_io_pin_constraint -pin_names $west -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $north -region top:*

# Both clock ports sit at the middle of the north edge, above the root of the
# register tree. From the east end, the clock took 160 ps and three repair
# buffers to reach the root.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names {clk s_axi_aclk} -region top:[expr {$middle - 8}]-[expr {$middle + 8}]
