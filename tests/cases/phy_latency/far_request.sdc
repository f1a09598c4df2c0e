# clocks and PHY budgets of the far-request case
create_clock -name core_clk -period 7.142 [get_ports core_clk]
create_clock -name phy_clk -period 12.5 [get_ports phy_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 0.0 -clock core_clk [get_ports {rst_n boundary rxs_valid}]
set_output_delay 5.6 -clock phy_clk [get_ports {phy_tx_req phy_tx_data[*]}]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
