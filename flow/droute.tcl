# edca detailed routing

source flow/corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(OUTPUT_DIR)/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
  -or_seed $::env(PNR_SEED) -verbose 1
check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
write_def $::env(OUTPUT_DIR)/edca.def

read_signoff_parasitics
set summary $::env(OUTPUT_DIR)/timing.rpt
file delete $summary
report_corners $summary "detailed route, extracted"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -corner slow > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT_DIR)/electrical.rpt
puts [exec cat $summary]
