// engine counters clocked on every edge: two of six flops behind a gate
module edca(core_clk, rst_core_n, scan_en, count_enable, d, q);
  input core_clk;
  input rst_core_n;
  input scan_en;
  input count_enable;
  input [5:0] d;
  output [5:0] q;
  wire gated_clk;
  wire trunk;

  sg13g2_buf_4 u_trunk (.A(core_clk), .X(trunk));
  sg13g2_slgcp_1 \u_slot.u_gate.u_icg  (.CLK(trunk), .GATE(count_enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_dfrbp_1 \u_slot.count[0]$_DFF_PN0_  (.CLK(gated_clk), .D(d[0]), .RESET_B(rst_core_n), .Q(q[0]));
  sg13g2_dfrbp_1 \u_slot.count[1]$_DFF_PN0_  (.CLK(gated_clk), .D(d[1]), .RESET_B(rst_core_n), .Q(q[1]));
  sg13g2_dfrbp_1 \g_eng[0].u_eng.backoff[0]$_DFF_PN0_  (.CLK(trunk), .D(d[2]), .RESET_B(rst_core_n), .Q(q[2]));
  sg13g2_dfrbp_1 \g_eng[0].u_eng.backoff[1]$_DFF_PN0_  (.CLK(trunk), .D(d[3]), .RESET_B(rst_core_n), .Q(q[3]));
  sg13g2_dfrbp_1 \g_eng[1].u_eng.backoff[0]$_DFF_PN0_  (.CLK(core_clk), .D(d[4]), .RESET_B(rst_core_n), .Q(q[4]));
  sg13g2_dfrbp_1 \g_eng[1].u_eng.backoff[1]$_DFF_PN0_  (.CLK(core_clk), .D(d[5]), .RESET_B(rst_core_n), .Q(q[5]));
endmodule
