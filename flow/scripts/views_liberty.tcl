# one corner a session: with several loaded, the fast model took the slow
# clock-to-output
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the constraints after the SPEF, so that the port loads are timed with it
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name stockerau_avg_$::env(VIEWS_CORNER) \
  $::env(VIEWS_LIBERTY)
