# Worst path and failing endpoints of each path class, one corner and mode
#
# Inputs from the environment: LIB_FILES, DEF with TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS, SDC, SPEF, CHECK (setup or hold) and REPORT. A class
# that matches no path fails, since its figure would read as a pass.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL path classes: $name is not set"
    exit 1
  }
  return $::env($name)
}

# design and parasitics
foreach lib [require LIB_FILES] {
  read_liberty $lib
}
foreach lef [list [require TECH_LEF] [require SC_LEF] {*}[require ADDITIONAL_LEFS]] {
  read_lef $lef
}
foreach file [list [require DEF] [require SPEF]] {
  if {![file exists $file]} {
    puts "FAIL path classes: no file $file"
    exit 1
  }
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc [require SDC]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set check [require CHECK]
set side [dict get {setup max hold min} $check]

# instances and pins by name
set instances [get_cells *]
proc cells_matching {pattern} {
  set found {}
  foreach cell $::instances {
    if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}
proc pins_matching {cell_pattern pin} {
  set found {}
  foreach cell [cells_matching $cell_pattern] {
    set match [get_pins -quiet [get_full_name $cell]/$pin]
    if {[llength $match]} { lappend found {*}$match }
  }
  return $found
}

set payload_macros [cells_matching {^u_pbuf\d\.u_sram\.u_macro$}]
set other_macros [cells_matching {^(u_ring\d\.u_sram|u_bitmap|u_seqno)\.u_macro$}]
set payload_data [cells_matching {^u_pbuf\d\.u_sram\.rd_data\[}]
set gate_enables [pins_matching {\.u_icg$} GATE]
set active_engine [cells_matching {^u_txop\.active_engine\[}]
set engine_config [cells_matching {^g_cfg\[\d+\]\.u_cfg\.}]
set expire [cells_matching {^g_eng\[\d+\]\.u_eng\.expire}]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready
  axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
  axil_rdata[*] axil_rresp[*]}]
set phy_inputs [get_ports {phy_tx_ready phy_rx_end}]
set phy_outputs [get_ports {phy_tx_req phy_tx_vector[*] phy_tx_data[*] phy_tx_valid}]
set dma_inputs [get_ports {dma_desc_valid dma_desc_queue[*] dma_desc_data[*] dma_req_ready dma_pl_valid
  dma_pl_ac[*] dma_pl_data[*] dma_pl_last dma_cpl_ready}]
set dma_outputs [get_ports {dma_desc_ready dma_req_valid dma_req_ac[*] dma_req_addr[*] dma_req_len[*]
  dma_pl_ready dma_cpl_valid dma_cpl_data[*]}]
set rxs_inputs [get_ports {rxs_valid rxs_data[*]}]

# classes
# Each path is counted in every class that it fits, and the last class
# takes the endpoints of the whole mode. The asynchronous crossings have no
# hold check, so they are classes of setup alone.
set classes [list \
  "payload buffer read" [list -from $payload_macros] {setup hold} \
  "other SRAM read" [list -from $other_macros] {setup hold} \
  "payload buffer read data onward" [list -from $payload_data] {setup hold} \
  "payload buffer inputs" [list -to $payload_macros] {setup hold} \
  "other SRAM inputs" [list -to $other_macros] {setup hold} \
  "clock-gate enable" [list -to $gate_enables] {setup hold} \
  "VIF gate enable from u_txop.active_engine" [list -from $active_engine -to $gate_enables] {setup hold} \
  "engine configuration to expire" [list -from $engine_config -to $expire] {setup hold} \
  "AXI4-Lite input port" [list -from $axil_inputs] {setup hold} \
  "AXI4-Lite output port" [list -to $axil_outputs] {setup hold} \
  "PHY input port" [list -from $phy_inputs] {setup hold} \
  "PHY output port" [list -to $phy_outputs] {setup hold} \
  "DMA input port" [list -from $dma_inputs] {setup hold} \
  "DMA output port" [list -to $dma_outputs] {setup hold} \
  "receive status input port" [list -from $rxs_inputs] {setup hold} \
  "scan input port" [list -from [get_ports {scan_in[*]}]] {setup hold} \
  "scan output port" [list -to [get_ports {scan_out[*]}]] {setup hold} \
  "core_clk to core_clk" [list -from [get_clocks core_clk] -to [get_clocks core_clk]] {setup hold} \
  "csr_clk to core_clk" [list -from [get_clocks csr_clk] -to [get_clocks core_clk]] {setup hold} \
  "core_clk to csr_clk" [list -from [get_clocks core_clk] -to [get_clocks csr_clk]] {setup hold} \
  "core_clk to phy_clk" [list -from [get_clocks core_clk] -to [get_clocks phy_clk]] setup \
  "phy_clk to core_clk" [list -from [get_clocks phy_clk] -to [get_clocks core_clk]] setup \
  "core_clk to dma_clk" [list -from [get_clocks core_clk] -to [get_clocks dma_clk]] setup \
  "dma_clk to core_clk" [list -from [get_clocks dma_clk] -to [get_clocks core_clk]] setup \
  "every endpoint" {} {setup hold}]

set out [open [require REPORT] w]
puts $out [format "%-42s %9s %8s %9s  %s" class endpoints failing "worst ns" "worst path"]
set failed 0
foreach {name arguments checks} $classes {
  if {$check ni $checks} continue
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$arguments]
  if {![llength $ends]} {
    puts $out "FAIL $name: no path"
    set failed 1
    continue
  }
  set failing 0
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < [$worst slack]} { set worst $end }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  puts $out [format "%-42s %9d %8d %9.3f  %s to %s" $name [llength $ends] $failing \
    [expr {[$worst slack] * 1e9}] $start $finish]
}
close $out
puts [exec cat $::env(REPORT)]
exit $failed
