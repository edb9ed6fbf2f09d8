#!/usr/bin/env tclsh
# usage: scan_shift_sim.tcl NETLIST|ODB CHAIN_FILE WORK_DIR

if {[llength $argv] != 3} {
  puts stderr "usage: scan_shift_sim.tcl NETLIST|ODB CHAIN_FILE WORK_DIR"
  exit 2
}
lassign $argv netlist chain_file work
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work

# a database is written out as a netlist first
if {[file extension $netlist] eq ".odb"} {
  set script [open $work/write_netlist.tcl w]
  puts $script "read_db [file normalize $netlist]"
  puts $script "write_verilog [file normalize $work/netlist.v]"
  close $script
  if {[catch {exec openroad -no_init -exit -threads 1 $work/write_netlist.tcl > $work/write_netlist.log 2>@1}]} {
    puts "SCAN FAIL: no netlist written, see $work/write_netlist.log"
    exit 1
  }
  set netlist $work/netlist.v
}

# chain lengths and inversions by scan port
set lengths [dict create]
set in [open $chain_file]
while {[gets $in line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)\s+(\d+)} $line -> chain flops inversions]} {
    dict set lengths $chain [list $flops [expr {$inversions % 2}]]
  }
}
close $in
if {[dict size $lengths] != 10} {
  puts "SCAN FAIL: $chain_file lists [dict size $lengths] chains"
  exit 1
}

# cells of the netlist
set cells [dict create]
set in [open $netlist]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} {
    dict set cells $cell 1
  }
}
close $in

# cell models from the kit's typical Liberty of each Vt in use
set flavours {}
dict for {cell -} $cells {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    dict set flavours $vt 1
  }
}
set models $work/cells_[join [lsort [dict keys $flavours]] _].v
if {![file exists $models]} {
  set script {}
  foreach vt [lsort [dict keys $flavours]] {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach file [concat \
        [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${name}_TT_nldm_*.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_SEQ_${name}_TT_nldm_*.lib]] {
      append script "read_liberty -ignore_miss_func $file\n"
    }
  }
  append script "write_verilog -noattr $models\n"
  set ys [open $work/models.ys w]
  puts $ys $script
  close $ys
  exec yosys -q -s $work/models.ys >@ stdout 2>@ stderr
}

# the Liberty models leave out the clock gates; others need no function
set modelled [dict create]
set in [open $models]
while {[gets $in line] >= 0} {
  if {[regexp {^module\s+(\S+)\(} $line -> cell]} {
    dict set modelled $cell 1
  }
}
close $in
set gate_model [read [open $root/tb/cells/ICGx1_ASAP7_75t_R.sv]]
set extra [open $work/cells_extra.sv w]
dict for {cell -} $cells {
  if {[dict exists $modelled $cell] || [string match fakeram_* $cell] || $cell eq "module"} {
    continue
  }
  if {[string match ICG* $cell]} {
    puts $extra [string map [list ICGx1_ASAP7_75t_R $cell] $gate_model]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    puts $extra "module $cell;\nendmodule\n"
  } else {
    close $extra
    puts "SCAN FAIL: no model for $cell"
    exit 1
  }
}
close $extra

# build
set build [list verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_sim --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -j 4 -O1 --Mdir $work/obj -o scan_shift_sim \
  $root/scripts/scan_shift_sim.sv $netlist $models $work/cells_extra.sv \
  $root/tb/fakeram_256x128.sv $root/tb/fakeram_256x64.sv]
if {[catch {exec {*}$build > $work/build.log 2>@1}]} {
  puts "SCAN FAIL: verilator stopped, see $work/build.log"
  exit 1
}

# shift
set plusargs {+verilator+rand+reset+2 +verilator+seed+7}
dict for {chain item} $lengths {
  lassign $item flops inversions
  lappend plusargs +length$chain=$flops +invert$chain=$inversions
}
catch {exec $work/obj/scan_shift_sim {*}$plusargs 2>@1} log
set out [open $work/sim.log w]
puts $out $log
close $out
puts $log
if {![regexp -line {^SCAN PASS} $log]} {
  exit 1
}
