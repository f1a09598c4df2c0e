# edca functional mode

# clocks
# CORE_PERIOD_NS sets the speed grade: 8.333 for the 120 MHz part and 7.142
# for the 140 MHz grade. csr_clk, the crossing bounds and the setup
# uncertainty (3% of each period, rounded up to the picosecond) follow it.
# phy_clk, dma_clk and the port budgets belong to the chip and stay fixed.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.333}]
set csr_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# csr_clk is divided from core_clk outside the block with rising edges aligned
# at the pins, so it is created on its own port with the same origin and the
# two are timed together.
create_clock -name csr_clk -period $csr_period -waveform [list 0 $core_period] [get_ports csr_clk]

create_clock -name phy_clk -period 12.5 [get_ports phy_clk]
create_clock -name dma_clk -period 10.0 [get_ports dma_clk]

proc setup_uncertainty {period} {
  expr {ceil(30.0 * $period) / 1000.0}
}
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks core_clk]
set_clock_uncertainty -setup [setup_uncertainty $csr_period] [get_clocks csr_clk]
set_clock_uncertainty -setup [setup_uncertainty 12.5] [get_clocks phy_clk]
set_clock_uncertainty -setup [setup_uncertainty 10.0] [get_clocks dma_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode: scan_en closes every scan mux and leaves the
# clock gates to their enables, test_mode puts the reset synchronizers back in
# the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# phy_cca is sampled by a synchronizer, so it gets a bound in place of a
# budget and no hold check. The zero input delay only clocks the start, so
# that the bound has an endpoint to act on. phy_rx_end is a phy_clk pulse and
# is timed with the other PHY inputs.
set phy_async [get_ports {phy_cca}]
set_input_delay 0.0 -clock phy_clk $phy_async
set_max_delay $core_period -ignore_clock_latency -from $phy_async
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
# Each reset port is asserted asynchronously and only feeds reset_sync chains
# (and, under test_mode, the flops' clears directly), so it is bounded like an
# asynchronous input and has no hold check. The zero input delay on its own
# clock only gives the bound a clocked start.
set reset_ports [get_ports {rst_core_n rst_csr_n rst_phy_n rst_dma_n}]
foreach {port clock} {rst_core_n core_clk rst_csr_n csr_clk rst_phy_n phy_clk rst_dma_n dma_clk} {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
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
    set_input_delay {*}$outside -max 2.0 $port
    set_input_delay {*}$outside -min 0.0 $port
  } else {
    set_output_delay {*}$outside -max 2.0 $port
    set_output_delay {*}$outside -min 0.0 $port
  }
}

# crossings
# Paths between core_clk and phy_clk pass through two-flop synchronizers,
# Gray-coded pointers or data held under a synchronized toggle. The bound of
# one core_clk period keeps pointer bits and held data within one sample of
# each other, and hold is not checked because the clocks are asynchronous.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]

# The payload buffers, descriptor and completion streams cross between
# core_clk and dma_clk by the same schemes, with the same one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dma_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dma_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks dma_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks core_clk]
