module payload_buf (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic        full,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_pop
);
endmodule
