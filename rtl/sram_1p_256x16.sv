// 256x16 single-port SRAM; read data is registered at the macro pins, so it
// is valid two cycles after the read
module sram_1p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  output logic        clock_request
);

  logic        unit_clk;
  logic        macro_clk;
  logic        out_clk;
  logic        read_done;
  logic [15:0] dout;

  // The unit gate opens for an access and for the cycle after a read, so
  // nothing behind it runs while the memory is idle. It also opens in reset,
  // which clears read_done.
  clock_gate u_gate_unit (.clk(clk), .en(men | read_done | ~rst_n), .scan_en(scan_en), .gclk(unit_clk));

  assign clock_request = men | read_done | ~rst_n;

  clock_gate u_gate_macro (.clk(unit_clk), .en(men), .scan_en(scan_en), .gclk(macro_clk));

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  always_ff @(posedge unit_clk) begin
    read_done <= men & ~wen;
  end

  clock_gate u_gate_out (.clk(unit_clk), .en(read_done), .scan_en(scan_en), .gclk(out_clk));

  always_ff @(posedge out_clk) begin
    rdata <= dout;
  end

endmodule
