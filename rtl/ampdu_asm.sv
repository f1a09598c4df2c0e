module ampdu_asm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   ac,
  input  logic         drain,
  input  logic         flush,
  input  logic         mpdu_valid,
  output logic         mpdu_ready,
  input  logic [11:0]  mpdu_len,
  input  logic         mpdu_last,
  input  logic [3:0]   pl_valid,
  input  logic [127:0] pl_data,
  output logic [3:0]   pl_pop,
  output logic         fifo_wr_valid,
  output logic [31:0]  fifo_wr_data,
  input  logic         fifo_wr_ready,
  output logic         busy,
  output logic         done
);
endmodule
