# edca fill and final database

source flow/corners.tcl

# Fill cells only: the decap cells break Metal1 spacing (M1.b) next to
# routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
write_def $::env(OUTPUT_DIR)/edca.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_DIR)/edca.v

# timing on extracted wires
read_signoff_parasitics
set summary $::env(OUTPUT_DIR)/timing.rpt
file delete $summary
report_corners $summary "final, extracted"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  -corner slow > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUTPUT_DIR)/electrical.rpt
set clocks $::env(OUTPUT_DIR)/clock.rpt
file delete $clocks
report_clock_group $clocks {core_clk csr_clk} slow
foreach clock {core_clk csr_clk phy_clk dma_clk} {
  report_clock_group $clocks $clock slow
}
foreach corner {typ fast} {
  report_clock_group $clocks {core_clk csr_clk} $corner
}
report_design_area
puts [exec cat $summary]
