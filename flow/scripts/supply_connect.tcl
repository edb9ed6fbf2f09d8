# supply pins of cells added since the grid was built. global_connect skips
# dont_touch cells such as the spares, so those are joined pin by pin.
set block [ord::get_db_block]
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {[dict exists $supply_nets $kind] && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      $iterm connect [dict get $supply_nets $kind]
      $inst setDoNotTouch 1
    }
  }
}
global_connect
