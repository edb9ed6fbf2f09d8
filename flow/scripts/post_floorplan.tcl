# scan flops replace plain ones before the grid is built
set scan_replace [file join [file dirname [info script]] scan_replace.tcl]
if {[file exists $scan_replace]} {
  source $scan_replace
}
