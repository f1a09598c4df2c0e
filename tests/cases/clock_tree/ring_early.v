// registers 0.46 ns apart, the ring's SRAM clock pin 0.25 ns ahead of the earliest
module edca(core_clk, rst_n, d, q);
  input core_clk;
  input rst_n;
  input d;
  output q;
  wire [1:0] stage;
  wire early_clk;
  wire late_clk;
  wire late_mid;
  sg13g2_dlygate4sd1_1 u_early (.A(core_clk), .X(early_clk));
  sg13g2_dlygate4sd3_1 u_late_0 (.A(core_clk), .X(late_mid));
  sg13g2_buf_1 u_late_1 (.A(late_mid), .X(late_clk));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_ring0.u_macro  (.A_CLK(core_clk));
  sg13g2_dfrbp_1 \u_ring0.rd_data[0]$_DFF_PN0_  (.CLK(early_clk), .D(d), .RESET_B(rst_n), .Q(stage[0]));
  sg13g2_dfrbp_1 \u_ring0.rd_data[1]$_DFF_PN0_  (.CLK(late_clk), .D(stage[0]), .RESET_B(rst_n), .Q(stage[1]));
  sg13g2_buf_1 u_out (.A(stage[1]), .X(q));
endmodule
