# edca ECO on the routed database
# The edits come from ECO_EDITS, a Tcl file of netlist and placement
# commands. Without one, the stage repairs setup and hold on the extracted
# wires.

source flow/corners.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend sram_clock_pins "[$inst getName]/$pin" }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(HOLD_SRAM_MARGIN)}] [get_pins $sram_clock_pins]

read_signoff_parasitics
set summary $::env(OUTPUT_DIR)/timing.rpt
file delete $summary
report_corners $summary "before the ECO, extracted"

# pins, places and cells of every net
# A resized cell keeps its place and pin names but not its pin shapes, so
# its nets count as touched too (a resize left two clock nets open on run
# eco-140-2).
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}
set before [net_pins]

# edits
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  # The constraints hold the specification's setup uncertainty, so setup
  # is repaired to the residual alone. With sign-off's wire RC this stage
  # read at most 0.05 ns more setup than sign-off at any endpoint within
  # 1 ns of the worst on release 1.2 (run flow-rc-1).
  set eco_setup_margin 0.05

  # trees and payload buffer read clocks on the extraction
  source flow/eco_clocks.tcl
  trim_csr_root
  trim_latest
  if {[info exists ::env(PBUF_CLK_LEAD)] && $::env(PBUF_CLK_LEAD) ne ""} {
    set_payload_clocks 1
  }

  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

  # shift hold on the routed wires
  # The repair stage repairs shift hold between the trees on estimated
  # wires only, and the routed wires of a crossing can take that margin
  # away (0.4 ps left at fast in run spare-cells-1), so it is repaired here
  # once more under the shift constraints.
  foreach {from to} {core_clk phy_clk phy_clk core_clk core_clk dma_clk dma_clk core_clk} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  }
  read_sdc $::env(SHIFT_SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  report_corners $summary "shift, before the ECO"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
}
# a buffer at every input port
# Sign-off wants a buffer between each port and the logic behind it, and a
# timing repair can hang logic on a port's net beside the buffer that the
# repair stage put there (axil_wvalid in the first run of f6bbd26).
set clock_ports {core_clk csr_clk phy_clk dma_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match "sg13g2_antennanp*" [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  utl::report "eco: buffer on port [$bterm getName] ([llength $loads] loads)"
  incr port_buffers
}

detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the detailed
# router lays them again; the rest keep theirs.
set after [net_pins]
set touched 0
dict for {name entry} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr touched
}
utl::report "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt

detailed_route -output_drc $::env(OUTPUT_DIR)/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
  -or_seed $::env(PNR_SEED) -verbose 1
check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt

# trees and payload buffer read clocks, routed
# New pads are timed without wires of their own, so the latest register and
# the payload clocks are set again on the routed extraction by resizes
# alone, and the few nets that these touch are routed again. Routing them
# moved the capture flops by up to 13 ps on the first 140 MHz layout of
# release 1.6, so a second pass follows on the new wires.
foreach pass {1 2} {
  if {[info commands trim_latest] eq ""} break
  read_signoff_parasitics
  global_route -start_incremental
  set before [net_pins]
  trim_latest
  if {[info exists ::env(PBUF_CLK_LEAD)] && $::env(PBUF_CLK_LEAD) ne ""} {
    set_payload_clocks 0
  }
  detailed_placement
  set after [net_pins]
  set touched 0
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
  global_route -end_incremental
  if {$touched} {
    utl::report "eco: $touched nets to route again after the clock resizes"
    detailed_route -output_drc $::env(OUTPUT_DIR)/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
      -or_seed $::env(PNR_SEED) -verbose 1
    check_antennas -report_file $::env(OUTPUT_DIR)/antenna.rpt
  }
}

check_spares
write_db $::env(OUTPUT_DIR)/edca.odb
write_def $::env(OUTPUT_DIR)/edca.def

read_signoff_parasitics
report_corners $summary "after the ECO, extracted"
if {[info exists ::env(PBUF_CLK_LEAD)] && $::env(PBUF_CLK_LEAD) ne ""} {
  report_payload_clocks "after the ECO, extracted"
}

# The payload clock pass after routing moves clock buffers that other
# registers share and nothing repairs hold behind it, so a hold miss that
# it leaves stops the stage.
foreach corner {slow typ fast} {
  set hold [worst_slack -min -corner $corner]
  if {$hold < 0} {
    utl::error FLW 71 [format "hold misses by %.3f ns at %s after the ECO" [expr {-$hold}] $corner]
  }
}
report_checks -path_delay max -group_path_count 5 -digits 3 -corner slow > $::env(OUTPUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold.rpt
foreach {from to} {core_clk phy_clk phy_clk core_clk core_clk dma_clk dma_clk core_clk} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
}
read_sdc $::env(SHIFT_SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
report_corners $summary "shift, after the ECO, extracted"
report_checks -path_delay min -group_path_count 5 -digits 3 -corner fast > $::env(OUTPUT_DIR)/hold_shift.rpt
puts [exec cat $summary]
