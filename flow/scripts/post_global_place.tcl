# spare cells go in once the logic has found its place, and every flop,
# spare flops included, is then stitched into the chains by location
set here [file dirname [info script]]
foreach step {spare_cells scan_stitch} {
  if {[file exists [file join $here $step.tcl]]} {
    source [file join $here $step.tcl]
  }
}
source [file join $here supply_connect.tcl]
