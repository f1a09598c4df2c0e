// Payload FIFO of one access category: 512 words in a two-port SRAM, written
// on the host clock and read on core_clk. Gray pointers cross in both
// directions, and a pointer is published only for words that the SRAM has
// written or read, so the two ports never touch one address in one cycle.
// The read side keeps up to four words ahead of the consumer (two in the
// SRAM pipeline, the rest in a small queue), which sustains one pop per
// cycle with first-word-fall-through.
module payload_buf (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        rd_clk,
  input  logic        busy_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic        full,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_clock_request,
  output logic        rd_wake
);

  localparam int PW = 10;

  // full keeps this many words spare for beats already in flight upstream
  localparam int SPARE = 4;

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] to_binary(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic          sram_wr_en;
  logic [8:0]    sram_wr_addr;
  logic [31:0]   sram_wr_data;
  logic          sram_rd_en;
  logic [8:0]    sram_rd_addr;
  logic [31:0]   sram_rd_data;

  // ------------------------------------------------------------------
  // write side
  // ------------------------------------------------------------------

  logic          wr_gclk;
  logic          wr_data_clk;
  logic          wr_active;
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] commit_bin;
  logic [PW-1:0] commit_bin_next;
  logic [PW-1:0] commit_gray;
  logic [PW-1:0] rd_gray_sync;
  logic [PW-1:0] rd_bin_seen;
  logic [PW-1:0] used_next;
  logic          wr_busy;

  assign wr_bin_next     = wr_bin + PW'(wr_en);
  assign commit_bin_next = commit_bin + PW'(sram_wr_en);
  assign used_next       = wr_bin_next - rd_bin_seen;

  assign wr_active = wr_en | sram_wr_en | wr_busy | full | (commit_bin != rd_bin_seen) | ~wr_rst_n;

  clock_gate u_gate_wr (.clk(wr_clk), .en(wr_active), .scan_en(scan_en), .gclk(wr_gclk));

  for (genvar i = 0; i < PW; i++) begin : g_rd_sync
    sync_bit u_sync (.clk(wr_gclk), .rst_n(wr_rst_n), .d(rd_gray[i]), .q(rd_gray_sync[i]));
  end

  // Writes go to the SRAM one cycle after wr_en, from flops at its pins.
  // The committed pointer follows the SRAM write, so the reader never sees
  // a word that is not yet in the array.
  always_ff @(posedge wr_gclk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin       <= '0;
      commit_bin   <= '0;
      commit_gray  <= '0;
      rd_bin_seen  <= '0;
      sram_wr_en   <= 1'b0;
      sram_wr_addr <= '0;
      full         <= 1'b0;
      wr_busy      <= 1'b0;
    end else begin
      wr_bin       <= wr_bin_next;
      commit_bin   <= commit_bin_next;
      commit_gray  <= to_gray(commit_bin_next);
      rd_bin_seen  <= to_binary(rd_gray_sync);
      sram_wr_en   <= wr_en;
      sram_wr_addr <= wr_bin[8:0];
      full         <= used_next >= PW'(512 - SPARE);
      wr_busy      <= commit_bin_next != rd_bin_seen;
    end
  end

  clock_gate u_gate_wr_data (.clk(wr_gclk), .en(wr_en), .scan_en(scan_en), .gclk(wr_data_clk));

  always_ff @(posedge wr_data_clk) begin
    if (wr_en) begin
      sram_wr_data <= wr_data;
    end
  end

  // ------------------------------------------------------------------
  // read side
  // ------------------------------------------------------------------

  logic          rd_gclk;
  logic          queue_clk;
  logic          rd_active;
  logic          busy_sync;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] rd_gray;
  logic [1:0]    in_flight;
  logic [2:0]    queue_count;
  logic [2:0]    queue_reserved;
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  logic [31:0]   queue [QUEUE_DEPTH];
  logic          land;
  logic          pop;

  // The busy synchronizer runs on busy_clk, ahead of every gate of rd_clk,
  // and wakes the read side.
  sync_bit u_busy_sync (.clk(busy_clk), .rst_n(rd_rst_n), .d(wr_busy), .q(busy_sync));

  // read ahead while words are published and the queue has room for them
  assign queue_reserved = queue_count + 3'(in_flight[0]) + 3'(in_flight[1]);
  assign sram_rd_en     = (rd_gray != wr_gray_sync) & (queue_reserved < 3'(QUEUE_DEPTH));
  assign sram_rd_addr   = rd_bin[8:0];
  assign rd_bin_next    = rd_bin + 1'b1;
  assign land           = in_flight[1];
  assign pop            = rd_pop & rd_valid;

  assign rd_active = busy_sync | (rd_gray != wr_gray_sync) | (in_flight != 2'b00) | (queue_count != 3'd0) | ~rd_rst_n;

  clock_gate u_gate_rd (.clk(rd_clk), .en(rd_active), .scan_en(scan_en), .gclk(rd_gclk));

  assign rd_clock_request = rd_active;
  assign rd_wake = busy_sync;

  for (genvar i = 0; i < PW; i++) begin : g_wr_sync
    sync_bit u_sync (.clk(rd_gclk), .rst_n(rd_rst_n), .d(commit_gray[i]), .q(wr_gray_sync[i]));
  end

  always_ff @(posedge rd_gclk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      in_flight   <= '0;
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      in_flight   <= {in_flight[0], sram_rd_en};
      queue_count <= queue_count + 3'(land) - 3'(pop);
      if (sram_rd_en) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= to_gray(rd_bin_next);
      end
      if (land) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  clock_gate u_gate_queue (.clk(rd_gclk), .en(land), .scan_en(scan_en), .gclk(queue_clk));

  always_ff @(posedge queue_clk) begin
    if (land) begin
      queue[queue_tail] <= sram_rd_data;
    end
  end

  assign rd_valid = queue_count != 3'd0;
  assign rd_data  = queue[queue_head];

  // Each side's gate is the unit gate of that side: its enable covers every
  // gate below it, the SRAM's included, and the cycle after each read.
  sram_2p_512x32 u_sram (
    .wr_clk  (wr_gclk),
    .rd_clk  (rd_gclk),
    .scan_en (scan_en),
    .wr_en   (sram_wr_en),
    .wr_addr (sram_wr_addr),
    .wr_data (sram_wr_data),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data)
  );

endmodule
