// three payload read clocks taken ahead of a six-buffer trunk, the fourth behind it
module edca(core_clk, rst_n, d, q);
  input core_clk;
  input rst_n;
  input d;
  output q;
  wire [6:0] trunk;
  wire [3:0] stage;
  assign trunk[0] = core_clk;
  sg13g2_buf_1 u_trunk_0 (.A(trunk[0]), .X(trunk[1]));
  sg13g2_buf_1 u_trunk_1 (.A(trunk[1]), .X(trunk[2]));
  sg13g2_buf_1 u_trunk_2 (.A(trunk[2]), .X(trunk[3]));
  sg13g2_buf_1 u_trunk_3 (.A(trunk[3]), .X(trunk[4]));
  sg13g2_buf_1 u_trunk_4 (.A(trunk[4]), .X(trunk[5]));
  sg13g2_buf_2 u_trunk_5 (.A(trunk[5]), .X(trunk[6]));
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_pbuf0.u_sram.u_macro  (.B_CLK(trunk[0]));
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_pbuf1.u_sram.u_macro  (.B_CLK(trunk[0]));
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_pbuf2.u_sram.u_macro  (.B_CLK(trunk[0]));
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_pbuf3.u_sram.u_macro  (.B_CLK(trunk[6]));
  sg13g2_dfrbp_1 \u_pbuf0.rd_data[0]$_DFF_PN0_  (.CLK(trunk[6]), .D(d), .RESET_B(rst_n), .Q(stage[0]));
  sg13g2_dfrbp_1 \u_pbuf1.rd_data[0]$_DFF_PN0_  (.CLK(trunk[6]), .D(stage[0]), .RESET_B(rst_n), .Q(stage[1]));
  sg13g2_dfrbp_1 \u_pbuf2.rd_data[0]$_DFF_PN0_  (.CLK(trunk[6]), .D(stage[1]), .RESET_B(rst_n), .Q(stage[2]));
  sg13g2_dfrbp_1 \u_pbuf3.rd_data[0]$_DFF_PN0_  (.CLK(trunk[6]), .D(stage[2]), .RESET_B(rst_n), .Q(stage[3]));
  sg13g2_buf_1 u_out (.A(stage[3]), .X(q));
endmodule
