// 512x32 two-port SRAM: port A writes on wr_clk, port B reads on rd_clk.
// Read data is registered at the macro pins, valid two rd_clk cycles after
// the read.
module sram_2p_512x32 (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        macro_wr_clk;
  logic        macro_rd_clk;
  logic        out_clk;
  logic        read_done;
  logic [31:0] dout;

  clock_gate u_gate_wr (.clk(wr_clk), .en(wr_en), .scan_en(scan_en), .gclk(macro_wr_clk));
  clock_gate u_gate_rd (.clk(rd_clk), .en(rd_en), .scan_en(scan_en), .gclk(macro_rd_clk));

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (macro_rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  always_ff @(posedge rd_clk) begin
    read_done <= rd_en;
  end

  clock_gate u_gate_out (.clk(rd_clk), .en(read_done), .scan_en(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    rd_data <= dout;
  end

endmodule
