# Clock cells of a database by kind and master (the threshold voltage is the
# master's suffix). Usage: TREE_ODB=path/6_final.odb openroad -no_init -exit
# scripts/tree_count.tcl
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
array set count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} continue
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  if {$out eq "" || $out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
  set kind other
  set name [$inst getName]
  if {[string match clock_pad_* $name]} { set kind padding } elseif {[string match clock_split_* $name]} { set kind split } elseif {[string match *leaf* $name]} { set kind leaf } elseif {[string match ICG* $master]} { set kind gate } elseif {[string match delaybuf* $name] || [string match *axi* $name]} { set kind delay }
  incr count($kind,$master)
}
foreach key [lsort [array names count]] { puts "tree $key $count($key)" }
