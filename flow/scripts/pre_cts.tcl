# the tree is routed on M4 and above, so its wires are estimated at M5
set_wire_rc -clock -layer M5

# Each SRAM is clocked through the clock gate of its wrapper. The gates'
# clock pins are taken off the tree builder's sinks, which would put them on
# a tree of their own, and are joined to the register tree ahead of its
# leaves once it is built.
set ::sram_clock_pins {}
foreach inst [find_macros] {
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 949 "[$inst getName] is not clocked through a clock gate"
  }
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  lappend ::sram_clock_pins [list [$gate getName] [$net getName] [$inst getName]]
  $iterm disconnect
}
utl::info FLW 950 "[llength $::sram_clock_pins] SRAM clock gates held out of the tree"

# Synthesis maps every clock gate to ICGx1 in RVT, which drives the root of a
# gated tree of up to 922 registers. The gates are swapped for ICGx4 in SLVT,
# and legalized with the tree, to bring the gated branches nearer the free
# tree.
set clock_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $clock_gate_master
  }
}
