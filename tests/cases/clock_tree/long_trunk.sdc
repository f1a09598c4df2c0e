# clocks of the long-trunk case
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name csr_clk -period 16.666 -waveform {0 8.333} [get_ports csr_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
