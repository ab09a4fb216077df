# Extraction and timing of a routed top database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# extraction
# Each corner reads the SPEF under its own name. Read once for both, as the stock final
# report does, the fast corner's hold came out a few ps away from sign-off's.
set spef $::env(OBJECTS_DIR)/$::env(EXTRACT_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# timing by corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -digits 4
  report_checks -path_delay min -scenes $corner -format end -digits 4
}
report_tns -max -digits 4
report_tns -min -digits 4
