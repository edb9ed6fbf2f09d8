# The mode's constraints as read on the final layout at one corner. The port
# delays then name the register that stands at the mean clock arrival, and
# the file reads without the helpers that the source SDC uses.
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_MODE_SDC)
