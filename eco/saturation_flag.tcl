set ::eco_change saturation_flag
set block [ord::get_db_block]

# Registers are found by name.
set saturated_0_n [register_output {u_averager.incoh_saturated[0]$_DFF_P_}]
set saturated_1_n [register_output {u_averager.incoh_saturated[1]$_DFF_P_}]
set write_valid_n [register_output {u_averager.acc_write_valid$_SDFF_PP0_}]
set wdata_2 [inverted_net [register_output {u_regs.u_slave.request_wdata[2]$_DFFE_PP_}]]
set addr_2_n [register_output {u_regs.u_slave.request_addr[2]$_DFFE_PP_}]

# The decode terms and the core reset have no register of their own, and
# synthesis renames their nets. Each is found by the registers in its
# fan-in, which keep their RTL names.
set flag_pins {}
set flag_cone {}
foreach name {framing repeat_overflow queue_overflow} {
  set inst [[ord::get_db_block] findInst [odb_name "u_regs.u_file.$name\$_SDFF_PP0_"]]
  if {$inst eq "NULL"} {
    error "eco: no register u_regs.u_file.$name"
  }
  lappend flag_pins [list [$inst getName] D]
  set cone [fanin_nets [[$inst findITerm D] getNet] 3]
  if {[llength $flag_pins] == 1} {
    set flag_cone $cone
  } else {
    set flag_cone [lmap net $flag_cone {expr {$net in $cone ? $net : [continue]}}]
  }
}

# write_status: the AND of the write decode that all three status flags share
set found {}
foreach net $flag_cone {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match AND* [[$driver getMaster] getName]]} {
    continue
  }
  set registers [fanin_registers $net 16]
  if {{u_regs.u_slave.request_wstrb[0]} in $registers && {u_regs.u_slave.request_addr[2]} in $registers &&
      {u_regs.u_file.busy} in $registers} {
    lappend found $net
  }
}
if {[llength $found] != 1} {
  error "eco: [llength $found] candidates for the STATUS write decode"
}
set write_status [lindex $found 0]

# start and the address decode without bit 2 are inputs of that AND, so
# both are true when STATUS is written
set address_bits {}
for {set k 3} {$k <= 13} {incr k} {
  lappend address_bits "u_regs.u_slave.request_addr\[$k\]"
}
set start {}
set addr_status_window {}
foreach iterm [[net_driver $write_status] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set registers [fanin_registers [$iterm getNet] 16]
  if {$registers eq {u_regs.u_file.acknowledge u_regs.u_file.busy u_regs.u_slave.request}} {
    lappend start [$iterm getNet]
  } elseif {$registers eq [lsort $address_bits]} {
    lappend addr_status_window [$iterm getNet]
  }
}
if {[llength $start] != 1 || [llength $addr_status_window] != 1} {
  error "eco: the STATUS write decode has [llength $start] start and [llength $addr_status_window] address terms"
}

# core reset: the inverting gate on core_delay[4] that reaches the status
# flags, which gives the true reset outside scan mode
set found {}
foreach iterm [buffered_loads [register_output {u_reset.core_delay[4]$_DFF_P_}]] {
  set inst [$iterm getInst]
  if {![regexp {^(INV|NAND|NOR|AOI|OAI)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [buffered_loads $net] {
    if {[reaches $load $flag_pins 2]} {
      lappend found $net
      break
    }
  }
}
if {[llength $found] != 1} {
  error "eco: [llength $found] candidates for the core reset"
}
set core_reset [lindex $found 0]

set read_bit [$block findInst [odb_name {u_regs.u_file.acknowledge_rdata[2]$_DFFE_PP_}]]
set read_bit_next [[$read_bit findITerm D] getNet]

# set term at the averager: set_n = !(acc_write_valid & |incoh_saturated)
set set_n_far [eco_net eco_incoh_sat_set_n_far]
set gate [spare_take spare_g018_mux2_0]
eco_connect $gate A1 $saturated_0_n
eco_connect $gate A2 $saturated_1_n
eco_connect $gate B1 $write_valid_n
eco_connect $gate B2 $write_valid_n
eco_connect $gate Y $set_n_far

# The set term runs about 190 um west to the flag. Driven by the AO22x1
# alone it reached the flag's gate at 416 ps of slew at SS (limit 320), so
# two spare buffers of the row between repeat it.
set set_n_middle [eco_net eco_incoh_sat_set_n_middle]
set gate [spare_take spare_g015_buf_0]
eco_connect $gate A $set_n_far
eco_connect $gate Y $set_n_middle
set set_n [eco_net eco_incoh_sat_set_n]
set gate [spare_take spare_g011_buf_0]
eco_connect $gate A $set_n_middle
eco_connect $gate Y $set_n

# sticky flag in a spare flop, which holds it inverted
set flag [spare_take spare_g000_flop_0]
set flag_n [[$flag findITerm QN] getNet]
set hold_n [eco_net eco_incoh_sat_hold_n]
set gate [spare_take spare_g000_mux2_0]
eco_connect $gate A1 $wdata_2
eco_connect $gate A2 $write_status
eco_connect $gate B1 $flag_n
eco_connect $gate B2 $flag_n
eco_connect $gate Y $hold_n

# next = !reset & (set | flag & !clear); B2 stays on its tie-high cell
set next [eco_net eco_incoh_sat_next]
set gate [spare_take spare_g000_aoi22_0]
eco_connect $gate A1 $set_n
eco_connect $gate A2 $hold_n
eco_connect $gate B1 $core_reset
eco_connect $gate Y $next
eco_connect $flag D $next

# STATUS read-back: the reserved bit reads 0 in the base, so the flag is
# ORed into the read data register's next value when STATUS is read
set read_select_n [eco_net eco_incoh_sat_read_select_n]
set gate [spare_take spare_g000_nand2_0]
eco_connect $gate A $start
eco_connect $gate B $addr_status_window
eco_connect $gate Y $read_select_n

set read_flag [eco_net eco_incoh_sat_read]
set gate [spare_take spare_g000_nor2_0]
eco_connect $gate A $flag_n
eco_connect $gate B $read_select_n
eco_connect $gate Y $read_flag

# request_addr[2] is an axi_clk register and the read data register a
# core_clk one, timed together with 28 ps of inter-clock hold uncertainty.
# Straight into the AO22 below, that input read hold -15.2 ps at FF in
# release build 7, so it comes through three spare buffers of the STATUS
# register's groups (about 10 ps each at FF, and the wire to g001).
set addr_2_delayed $addr_2_n
set stage 0
foreach name {spare_g000_buf_0 spare_g000_buf_1 spare_g001_buf_0} {
  set delayed [eco_net eco_incoh_sat_addr_2_n_$stage]
  set gate [spare_take $name]
  eco_connect $gate A $addr_2_delayed
  eco_connect $gate Y $delayed
  set addr_2_delayed $delayed
  incr stage
}

set read_next [eco_net eco_incoh_sat_read_next]
set gate [spare_take spare_g000_mux2_1]
eco_connect $gate A1 $read_flag
eco_connect $gate A2 $addr_2_delayed
eco_connect $gate B1 $read_bit_next
eco_connect $gate B2 $read_bit_next
eco_connect $gate Y $read_next
eco_connect $read_bit D $read_next

# ID stepping field 1: bit 0 moves from its tie-low cell to a tie-high cell
set tie [$block findInst u_regs.u_file.u_stepping.u_tie_0]
set stepping_0 [[$tie findITerm L] getNet]
set high [existing_net spare_g000_high_0]
foreach iterm [$stepping_0 getITerms] {
  if {![$iterm isOutputSignal]} {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $high
  }
}
# The tie-low cell keeps a load, so that it stays in the netlist and its
# net is routed: the nearest input of a free spare gate that sits on a
# tie-low net with another load moves onto it. That input stays at 0 and
# the spare stays free. (With the output left open, the net had a driver
# alone, which stops the router (DRT-0222), and the netlist lost the cell.)
lassign [[$tie findITerm L] getAvgXY] - tie_x tie_y
set nearest {}
dict for {name master} $::spare_map {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match TIE* $master] || [regexp {^(SDF|DFF)} $master]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $::eco_nets [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]] ||
        [llength [$net getITerms]] < 3} continue
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst [$mterm getName]]
    }
  }
}
if {$nearest eq ""} {
  error "eco: no spare input on a tie-low net for the stepping tie"
}
lassign $nearest distance inst pin
set kept [$inst isDoNotTouch]
$inst setDoNotTouch 0
eco_connect $inst $pin $stepping_0
$inst setDoNotTouch $kept
utl::info FLW 985 [format "stepping tie-low now loaded by %s/%s, %.1f um away" [$inst getName] $pin \
  [expr {$distance / 1000.0}]]
