# A chain of buffers at the root of the axi_clk tree brings its mean leaf
# arrival up to the core tree's, so that paths between the domains see no
# more skew than paths inside one. The first stage also speeds up the long
# wire to the tree, so the second gives the step, and the rest go in at once.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm s_axi_aclk]
set root [[$port getNet] getName]
set port_box [$port getBBox]
set chain_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {[$port_box yMin] / double($dbu) - 4.0}]]
set chain_cell BUFx4_ASAP7_75t_L

set core_leaf [mean_clock_arrival core_clk slow]
set gap [expr {$core_leaf - [mean_clock_arrival axi_clk slow]}]
set stages 0
while {$gap > 0 && $stages < 2} {
  insert_buffer -net $root -buffer_cell $chain_cell -location $chain_location -buffer_name axi_clk_delay_$stages
  incr stages
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {$core_leaf - [mean_clock_arrival axi_clk slow]}]
}
if {$gap > 0} {
  set step [expr {max(1.0, $previous - $gap)}]
  set count [expr {min(40, int(round($gap / $step)))}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -net $root -buffer_cell $chain_cell -location $chain_location -buffer_name axi_clk_delay_$stages
    incr stages
  }
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
}
utl::info FLW 955 [format "axi_clk delayed by %d buffers, %.1f ps short of core_clk at the slow corner" $stages $gap]
