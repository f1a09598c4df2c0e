// engine configuration cleared straight from rst_csr_n, sampled on core_clk
module edca(core_clk, csr_clk, rst_core_n, rst_csr_n, test_mode, scan_en, wr_data, seen);
  input core_clk;
  input csr_clk;
  input rst_core_n;
  input rst_csr_n;
  input test_mode;
  input scan_en;
  input wr_data;
  output seen;
  wire core_stage0;
  wire core_stage1;
  wire core_rst_n;
  wire cfg;
  wire csr_clk_buffered;

  sg13g2_dfrbp_1 \u_rst_core.stages[0]$_DFF_P_  (.CLK(core_clk), .D(rst_core_n), .RESET_B(1'b1), .Q(core_stage0));
  sg13g2_dfrbp_1 \u_rst_core.stages[1]$_DFF_P_  (.CLK(core_clk), .D(core_stage0), .RESET_B(1'b1), .Q(core_stage1));
  sg13g2_mux2_1 u_rst_core_mux (.A0(core_stage1), .A1(rst_core_n), .S(test_mode), .X(core_rst_n));

  sg13g2_buf_1 u_csr_clk_buffer (.A(csr_clk), .X(csr_clk_buffered));
  sg13g2_dfrbp_1 \g_cfg[5].u_cfg.cfg[3]$_DFFE_PN0P_  (.CLK(csr_clk_buffered), .D(wr_data), .RESET_B(rst_csr_n), .Q(cfg));
  sg13g2_dfrbp_1 \g_eng[5].u_eng.aifsn_seen[3]$_DFF_PN0_  (.CLK(core_clk), .D(cfg), .RESET_B(core_rst_n), .Q(seen));
endmodule
