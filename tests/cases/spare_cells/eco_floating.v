// deliberate bad input: the change of eco.v with the nand's B input left open
module spare_case (clk, en, d, q, y);
  input clk;
  input en;
  input d;
  output q;
  output y;
  wire gclk;
  wire spare_g0_tielo_0_net;
  wire eco_hold_next;
  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(en), .SCE(1'b0), .GCLK(gclk));
  sg13g2_inv_1 logic (.A(en), .Y(y));
  sg13g2_dfrbp_1 register (.CLK(gclk), .D(d), .RESET_B(en), .Q(q), .Q_N());
  sg13g2_tielo spare_g0_tielo_0 (.L_LO(spare_g0_tielo_0_net));
  sg13g2_nand2_1 spare_g0_nand2_1_0 (.A(en), .B(), .Y(eco_hold_next));
  sg13g2_sdfrbp_1 spare_g0_sdfrbp_1_0 (.CLK(gclk), .D(eco_hold_next), .SCD(spare_g0_tielo_0_net),
    .SCE(spare_g0_tielo_0_net), .RESET_B(spare_g0_tielo_0_net), .Q(), .Q_N());
endmodule
