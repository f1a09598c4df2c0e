# clock of the busy-idle case
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 0.01 [all_outputs]
