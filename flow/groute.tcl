# edca global routing, repair on routed estimates, antennas

source flow/corners.tcl

# capacity
# Metal2 and Metal3 carry the cells' pin access, so they give up most of
# their capacity to the detailed router, which then runs far faster.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
set summary $::env(OUTPUT_DIR)/timing.rpt
file delete $summary
report_corners $summary "global route"

# repair on routed estimates
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend sram_clock_pins "[$inst getName]/$pin" }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SRAM_MARGIN)}] [get_pins $sram_clock_pins]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
lassign [count_cells] cells_before area_before
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
lassign [count_cells] cells_after area_after
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUTPUT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $summary "after repair"

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt

estimate_parasitics -global_routing
report_corners $summary "after antennas"
set out [open $summary a]
puts $out [format "hold cells %d, %.1f um2" [expr {$cells_after - $cells_before}] [expr {$area_after - $area_before}]]
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -corner slow > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT_DIR)/electrical.rpt
report_design_area
puts [exec cat $summary]

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
