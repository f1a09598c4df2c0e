// the group of tied.v, with a second clock gate whose register has no spare
// flop
module spare_case (clk, en, d, q, q2, y);
  input clk;
  input en;
  input d;
  output q;
  output q2;
  output y;
  wire gclk;
  wire gclk2;
  wire spare_g0_tielo_0_net;
  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(gclk));
  sg13g2_slgcp_1 gate2 (.CLK(clk), .GATE(d), .SCE(1'b0), .GCLK(gclk2));
  sg13g2_inv_1 logic (.A(en), .Y(y));
  sg13g2_dfrbp_1 register (.CLK(gclk), .D(d), .RESET_B(en), .Q(q), .Q_N());
  sg13g2_dfrbp_1 register2 (.CLK(gclk2), .D(d), .RESET_B(en), .Q(q2), .Q_N());
  sg13g2_tielo spare_g0_tielo_0 (.L_LO(spare_g0_tielo_0_net));
  sg13g2_nand2_1 spare_g0_nand2_1_0 (.A(spare_g0_tielo_0_net), .B(spare_g0_tielo_0_net), .Y());
  sg13g2_sdfrbp_1 spare_g0_sdfrbp_1_0 (.CLK(gclk), .D(spare_g0_tielo_0_net), .SCD(spare_g0_tielo_0_net),
    .SCE(spare_g0_tielo_0_net), .RESET_B(spare_g0_tielo_0_net), .Q(), .Q_N());
endmodule
