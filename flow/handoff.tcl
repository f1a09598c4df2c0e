# edca timing view and parasitics of one corner
# Each corner gets a session of its own, since a session with several
# corners loaded gives the fast view the slow corner's clock-to-output.
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(RCX_SETTINGS)
set_thread_count $::env(NUM_CORES)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_DIR)/edca_$corner.spef
read_spef $::env(OUTPUT_DIR)/edca_$corner.spef
write_timing_model -library_name edca_$corner $::env(OUTPUT_DIR)/edca_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
