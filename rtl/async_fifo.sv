// Small FIFO between two asynchronous clocks. Storage is flops written on
// wr_clk, the pointers cross in Gray code through sync_bit, and the read side
// presents its head in an output register. Each side's control and pointer
// synchronizers sit behind a clock gate that closes when that side is idle.
// The read side is woken by the write side's busy flag, which crosses
// through the only synchronizer that runs every cycle, on busy_clk (the read
// clock ahead of any gate).
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             rd_clk,
  input  logic             busy_clk,
  input  logic             rd_rst_n,
  input  logic             scan_en,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  output logic             wr_clock_request,
  output logic             rd_clock_request,
  output logic             rd_wake
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // ------------------------------------------------------------------
  // write side
  // ------------------------------------------------------------------

  logic          wr_gclk;
  logic          store_clk;
  logic          wr_en;
  logic          push;
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_gray_next;
  logic [PW-1:0] rd_gray_sync;
  logic          full_next;
  logic          wr_busy;

  assign push         = wr_valid & wr_ready;
  assign wr_bin_next  = wr_bin + PW'(push);
  assign wr_gray_next = to_gray(wr_bin_next);

  // full when the write pointer is one lap ahead
  if (PW >= 3) begin : g_full_wide
    assign full_next = wr_gray_next == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};
  end else begin : g_full_narrow
    assign full_next = wr_gray_next == ~rd_gray_sync;
  end

  // awake while entries are outstanding or ready has to move
  assign wr_en = push | wr_busy | (wr_gray != rd_gray_sync) | (wr_ready == full_next) | ~wr_rst_n;

  clock_gate u_gate_wr (.clk(wr_clk), .en(wr_en), .scan_en(scan_en), .gclk(wr_gclk));

  assign wr_clock_request = wr_en;

  for (genvar i = 0; i < PW; i++) begin : g_rd_sync
    sync_bit u_sync (.clk(wr_gclk), .rst_n(wr_rst_n), .d(rd_gray[i]), .q(rd_gray_sync[i]));
  end

  always_ff @(posedge wr_gclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_ready <= 1'b0;
      wr_busy  <= 1'b0;
    end else begin
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_gray_next;
      wr_ready <= ~full_next;
      wr_busy  <= wr_gray_next != rd_gray_sync;
    end
  end

  clock_gate u_gate_store (.clk(wr_gclk), .en(push), .scan_en(scan_en), .gclk(store_clk));

  always_ff @(posedge store_clk) begin
    if (push) begin
      storage[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  // ------------------------------------------------------------------
  // read side
  // ------------------------------------------------------------------

  logic          rd_gclk;
  logic          out_clk;
  logic          rd_en;
  logic          busy_sync;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] rd_gray;
  logic          available;
  logic          load;

  sync_bit u_busy_sync (.clk(busy_clk), .rst_n(rd_rst_n), .d(wr_busy), .q(busy_sync));

  assign available   = rd_gray != wr_gray_sync;
  assign load        = available & (~rd_valid | rd_ready);
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_en       = busy_sync | available | rd_valid | ~rd_rst_n;

  clock_gate u_gate_rd (.clk(rd_clk), .en(rd_en), .scan_en(scan_en), .gclk(rd_gclk));

  assign rd_clock_request = rd_en;
  assign rd_wake = busy_sync;

  for (genvar i = 0; i < PW; i++) begin : g_wr_sync
    sync_bit u_sync (.clk(rd_gclk), .rst_n(rd_rst_n), .d(wr_gray[i]), .q(wr_gray_sync[i]));
  end

  always_ff @(posedge rd_gclk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= to_gray(rd_bin_next);
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  clock_gate u_gate_out (.clk(rd_gclk), .en(load), .scan_en(scan_en), .gclk(out_clk));

  // the entry was written before its pointer crossed, so it is stable here
  always_ff @(posedge out_clk) begin
    if (load) begin
      rd_data <= storage[rd_bin[AW-1:0]];
    end
  end

endmodule
