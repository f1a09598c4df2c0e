# edca global placement

source flow/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(PNR_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DIR)/edca.odb
