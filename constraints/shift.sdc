# edca scan shift mode

# clocks
# The tester drives one 20 MHz test clock on all four clock pins, with the
# same edges, so every path between the trees is timed as it is inside one.
# Hold from the phy_clk and dma_clk trees into the core_clk tree is the tight
# check, since the core_clk tree has by far the longest insertion delay.
# SHIFT_PERIOD_NS is the test clock's period, 50 ns in both speed grades,
# and the setup uncertainty is 3% of it.
set shift_period [expr {[info exists ::env(SHIFT_PERIOD_NS)] ? $::env(SHIFT_PERIOD_NS) : 50.0}]
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name csr_clk -period $shift_period [get_ports csr_clk]
create_clock -name phy_clk -period $shift_period [get_ports phy_clk]
create_clock -name dma_clk -period $shift_period [get_ports dma_clk]

set_clock_uncertainty -setup [expr {ceil(30.0 * $shift_period) / 1000.0}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: scan_en selects the scan input of every flop and opens every clock
# gate, test_mode takes the reset synchronizers out of the reset paths.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY (phy_clk)
set outside [at_mean_arrival phy_clk]
set phy_inputs [get_ports {phy_tx_ready phy_rx_end}]
set phy_outputs [get_ports {phy_tx_req phy_tx_vector[*] phy_tx_data[*] phy_tx_valid}]
set_input_delay {*}$outside -max 5.0 $phy_inputs
set_input_delay {*}$outside -min 0.0 $phy_inputs
set_output_delay {*}$outside -max 5.6 $phy_outputs
set_output_delay {*}$outside -min 0.0 $phy_outputs

# phy_cca only reaches the D input of its synchronizer's first stage, which
# the scan mux leaves unread while shifting, so it gets a bound in place of a
# budget and no hold check. The zero input delay only clocks the start, so
# that the bound has an endpoint to act on. phy_rx_end is a phy_clk pulse and
# is timed with the other PHY inputs.
set phy_async [get_ports {phy_cca}]
set_input_delay 0.0 -clock phy_clk $phy_async
set_max_delay 8.333 -ignore_clock_latency -from $phy_async
set_false_path -hold -from $phy_async

# DMA (dma_clk)
set outside [at_mean_arrival dma_clk]
set dma_inputs [get_ports {dma_desc_valid dma_desc_queue[*] dma_desc_data[*]
  dma_req_ready dma_pl_valid dma_pl_ac[*] dma_pl_data[*] dma_pl_last dma_cpl_ready}]
set dma_outputs [get_ports {dma_desc_ready dma_req_valid dma_req_ac[*] dma_req_addr[*]
  dma_req_len[*] dma_pl_ready dma_cpl_valid dma_cpl_data[*]}]
set_input_delay {*}$outside -max 5.0 $dma_inputs
set_input_delay {*}$outside -min 0.0 $dma_inputs
set_output_delay {*}$outside -max 5.0 $dma_outputs
set_output_delay {*}$outside -min 0.0 $dma_outputs

# AXI4-Lite (csr_clk)
set outside [at_mean_arrival csr_clk]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*]
  axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
  axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$outside -max 8.3 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 8.3 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# receive status (core_clk)
set outside [at_mean_arrival core_clk]
set rxs_inputs [get_ports {rxs_valid rxs_data[*]}]
set_input_delay {*}$outside -max 3.3 $rxs_inputs
set_input_delay {*}$outside -min 0.0 $rxs_inputs

# resets
# Under test_mode each reset port drives the flops' clears directly, and the
# tester holds every reset deasserted while it shifts, so a reset port is
# bounded like an asynchronous input and has no hold (removal) check. The
# zero input delay on its own clock only gives the bound a clocked start.
set reset_ports [get_ports {rst_core_n rst_csr_n rst_phy_n rst_dma_n}]
foreach {port clock} {rst_core_n core_clk rst_csr_n csr_clk rst_phy_n phy_clk rst_dma_n dma_clk} {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan ports
# Each chain stays inside one clock domain, and the chains are stitched by
# placement, so a scan port is timed against the clock of the flop at its end
# of the chain, found through buffers. Before stitching the ports drive
# nothing and read a constant, and core_clk stands in.
proc scan_port_clock {port} {
  set input [expr {[get_property $port direction] eq "input"}]
  set net [get_nets -quiet [get_name $port]]
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net -filter [expr {$input ? "direction == input" : "direction == output"}]] {
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {$clock_pin ne ""} {
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks]} { return [get_name [lindex $clocks 0]] }
      }
      set through [get_pins -quiet -of_objects $cell -filter [expr {$input ? "direction == output" : "direction == input"}]]
      if {[llength $through] == 1} { set next [get_nets -quiet -of_objects $through] }
    }
    set net $next
  }
  return core_clk
}

foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set outside [at_mean_arrival [scan_port_clock $port]]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$outside -max 10.0 $port
    set_input_delay {*}$outside -min 0.0 $port
  } else {
    set_output_delay {*}$outside -max 10.0 $port
    set_output_delay {*}$outside -min 0.0 $port
  }
}
