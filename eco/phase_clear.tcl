set ::eco_change phase_clear
set block [ord::get_db_block]

# phase-add stage flags, both polarities
set phase_ref_n [register_output {u_turnaround.g_log_context[20].phase_ref$_DFF_P_}]
set first_repeat_n [register_output {u_turnaround.g_context[20].first_repeat$_DFF_P_}]
set phase_ref [inverted_net $phase_ref_n]
set first_repeat [inverted_net $first_repeat_n]

# uses of phase_clear: the running phase and the log stage's clock gate
set targets {}
foreach inst [$block getInsts] {
  if {[string first [odb_name {u_turnaround.running_phase[}] [$inst getName]] == 0} {
    lappend targets [list [$inst getName] D]
  }
}
lappend targets [list [odb_name {u_turnaround.g_gate[21].u_gate.u_icg}] ENA]
if {[llength $targets] != 17} {
  error "eco: expected 16 running-phase registers and one clock gate, found [llength $targets] pins"
}

# Synthesis uses the inverted flag there. Each target must be reached from
# it, and none from the true flag, which only feeds the log entry.
set loads {}
set reached {}
foreach iterm [buffered_loads $phase_ref_n] {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach target $targets {
    if {[reaches $iterm [list $target] 3]} {
      lappend loads $iterm
      lappend reached $target
    }
  }
}
set loads [lsort -unique $loads]
if {[llength [lsort -unique $reached]] != [llength $targets]} {
  error "eco: the inverted phase reference reaches [llength [lsort -unique $reached]] of [llength $targets] clear pins"
}
foreach iterm [buffered_loads $phase_ref] {
  if {[reaches $iterm $targets 3]} {
    error "eco: the true phase reference also reaches the clear pins"
  }
}

# phase_clear = phase_ref | first_repeat, taken inverted as the loads expect
set clear_n [eco_net eco_phase_clear_n]
set nor [spare_take spare_g004_nor2_0]
eco_connect $nor A $phase_ref
eco_connect $nor B $first_repeat
eco_connect $nor Y $clear_n
foreach iterm $loads {
  eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $clear_n
}
utl::info FLW 980 "phase_clear: [llength $loads] pins moved to [$clear_n getName]"
