create_clock -name core_clk -period 7.142 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
