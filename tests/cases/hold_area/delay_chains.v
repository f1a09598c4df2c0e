// long delay chains at a crossing and on a scan path, next to a few flops
module edca(core_clk, csr_clk, rst_n, scan_en, scan_in, d, q);
  input core_clk;
  input csr_clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire status;
  wire seen;
  wire [3:0] crossing;
  wire [1:0] shift;

  sg13g2_sdfrbp_1 \u_txop.status[0]$_DFF_PN0_  (.CLK(core_clk), .D(d), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_n), .Q(status));
  sg13g2_dlygate4sd3_1 hold1 (.A(status), .X(crossing[0]));
  sg13g2_dlygate4sd3_1 hold2 (.A(crossing[0]), .X(crossing[1]));
  sg13g2_dlygate4sd3_1 hold3 (.A(crossing[1]), .X(crossing[2]));
  sg13g2_dlygate4sd3_1 hold4 (.A(status), .X(shift[0]));
  sg13g2_dlygate4sd3_1 hold5 (.A(shift[0]), .X(shift[1]));
  sg13g2_sdfrbp_1 \u_csr.status_seen[0]$_DFF_PN0_  (.CLK(csr_clk), .D(crossing[2]), .SCD(shift[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(seen));
  sg13g2_buf_1 u_out (.A(seen), .X(q));
endmodule
