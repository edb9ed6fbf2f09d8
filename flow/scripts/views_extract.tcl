# The kit has one set of extraction rules, so one extraction serves every
# corner. The via resistances are the platform's, as in the flow's final
# report and in sign-off. setRC.tcl is written in the Liberty units, so the
# typical Liberty is read first.
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
source $::env(VIEWS_PLATFORM)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
