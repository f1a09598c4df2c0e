# edca timing repair behind the clock trees

source flow/corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set summary $::env(OUTPUT_DIR)/timing.rpt
file delete $summary
report_corners $summary "after the clock tree"

# hold margin at the SRAMs
# Hold into the SRAMs' address and data pins needs more than the flops, so
# their clock pins take HOLD_SRAM_MARGIN on top of the clock's own hold
# uncertainty in the flow. The constraints stay as they are.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend sram_clock_pins "[$inst getName]/$pin" }
  }
}
set sram_uncertainty [expr {0.05 + $::env(HOLD_SRAM_MARGIN)}]
set_clock_uncertainty -hold $sram_uncertainty [get_pins $sram_clock_pins]

# port buffers
# Sign-off wants a buffer between every port and the logic. The ports of
# the clock trees already have theirs.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# limits, setup, hold
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
report_corners $summary "after setup repair"
lassign [count_cells] cells_before area_before
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
lassign [count_cells] cells_after area_after
report_corners $summary "after hold repair"

# shift-mode hold
# In shift all four clock pins carry the one test clock, so hold is checked
# between the trees, where the functional constraints cut it as asynchronous.
# Those cuts are taken off and the shift constraints read over the rest for
# a second hold pass, with scan_en and test_mode left free as before. The
# functional constraints are then read back for the rest of the flow.
foreach {from to} {core_clk phy_clk phy_clk core_clk core_clk dma_clk dma_clk core_clk} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
}
read_sdc $::env(SHIFT_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
report_corners $summary "shift, before its hold repair"
lassign [count_cells] shift_cells_before shift_area_before
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
lassign [count_cells] shift_cells_after shift_area_after
report_corners $summary "shift, after its hold repair"
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold_shift.rpt

read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
report_corners $summary "functional constraints again"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $summary "legal placement"
set out [open $summary a]
puts $out [format "hold cells %d, %.1f um2, %.2f%% of cell area" [expr {$cells_after - $cells_before}] \
  [expr {$area_after - $area_before}] [expr {100.0 * ($area_after - $area_before) / $area_before}]]
puts $out [format "shift hold cells %d, %.1f um2" [expr {$shift_cells_after - $shift_cells_before}] \
  [expr {$shift_area_after - $shift_area_before}]]
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -corner slow > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT_DIR)/electrical.rpt
report_design_area
puts [exec cat $summary]

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
