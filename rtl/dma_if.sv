// Host side of the block: descriptor, request and completion crossings, and
// the payload write path into the four payload buffers. Each side of a
// crossing is cleared by its own reset and by the other domain's reset seen
// through a local synchronizer. On dma_clk we count, per access category,
// the payload words owed by requests that the host has accepted. The count
// survives a core reset, and the owed beats that arrive after one are taken
// and dropped, so stale payload never reaches a buffer.
module dma_if (
  input  logic        dma_clk,
  input  logic        hub_clk,
  input  logic        core_clk,
  input  logic        dma_rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_in_dma_n,
  input  logic        dma_rst_in_core_n,
  input  logic        scan_en,
  input  logic        dma_desc_valid,
  output logic        dma_desc_ready,
  input  logic [5:0]  dma_desc_queue,
  input  logic [63:0] dma_desc_data,
  output logic        dma_req_valid,
  input  logic        dma_req_ready,
  output logic [1:0]  dma_req_ac,
  output logic [31:0] dma_req_addr,
  output logic [15:0] dma_req_len,
  input  logic        dma_pl_valid,
  output logic        dma_pl_ready,
  input  logic [1:0]  dma_pl_ac,
  input  logic [31:0] dma_pl_data,
  input  logic        dma_pl_last,
  output logic        dma_cpl_valid,
  input  logic        dma_cpl_ready,
  output logic [31:0] dma_cpl_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [5:0]  desc_engine,
  output logic [63:0] desc_data,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [31:0] cpl_data,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_ac,
  input  logic [31:0] req_addr,
  input  logic [15:0] req_len,
  output logic [3:0]  pbuf_wr_en,
  output logic [31:0] pbuf_wr_data,
  input  logic [3:0]  pbuf_full,
  output logic        core_clock_request,
  output logic        hub_wake
);

  // crossing resets: own reset and the other domain's, both synchronized
  logic dma_side_rst_n;
  logic core_side_rst_n;

  assign dma_side_rst_n  = dma_rst_n & core_rst_in_dma_n;
  assign core_side_rst_n = core_rst_n & dma_rst_in_core_n;

  // ------------------------------------------------------------------
  // crossings
  // ------------------------------------------------------------------

  logic desc_request;
  logic req_request;
  logic cpl_request;

  async_fifo #(.WIDTH(70), .DEPTH(4)) u_desc_fifo (
    .wr_clk           (dma_clk),
    .wr_rst_n         (dma_side_rst_n),
    .rd_clk           (core_clk),
    .busy_clk         (hub_clk),
    .rd_rst_n         (core_side_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (dma_desc_valid),
    .wr_ready         (dma_desc_ready),
    .wr_data          ({dma_desc_queue, dma_desc_data}),
    .rd_valid         (desc_valid),
    .rd_ready         (desc_ready),
    .rd_data          ({desc_engine, desc_data}),
    .wr_clock_request (),
    .rd_clock_request (desc_request),
    .rd_wake          (hub_wake)
  );

  async_fifo #(.WIDTH(50), .DEPTH(4)) u_req_fifo (
    .wr_clk           (core_clk),
    .wr_rst_n         (core_side_rst_n),
    .rd_clk           (dma_clk),
    .busy_clk         (dma_clk),
    .rd_rst_n         (dma_side_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (req_valid),
    .wr_ready         (req_ready),
    .wr_data          ({req_ac, req_addr, req_len}),
    .rd_valid         (dma_req_valid),
    .rd_ready         (dma_req_ready),
    .rd_data          ({dma_req_ac, dma_req_addr, dma_req_len}),
    .wr_clock_request (req_request),
    .rd_clock_request (),
    .rd_wake          ()
  );

  async_fifo #(.WIDTH(32), .DEPTH(4)) u_cpl_fifo (
    .wr_clk           (core_clk),
    .wr_rst_n         (core_side_rst_n),
    .rd_clk           (dma_clk),
    .busy_clk         (dma_clk),
    .rd_rst_n         (dma_side_rst_n),
    .scan_en          (scan_en),
    .wr_valid         (cpl_valid),
    .wr_ready         (cpl_ready),
    .wr_data          (cpl_data),
    .rd_valid         (dma_cpl_valid),
    .rd_ready         (dma_cpl_ready),
    .rd_data          (dma_cpl_data),
    .wr_clock_request (cpl_request),
    .rd_clock_request (),
    .rd_wake          ()
  );

  assign core_clock_request = desc_request | req_request | cpl_request;

  // ------------------------------------------------------------------
  // owed payload words per access category (dma_clk)
  // ------------------------------------------------------------------

  logic        owed_clk;
  logic        owed_en;
  logic        req_taken;
  logic        beat_taken;
  logic        event_clk;
  logic        event_en;
  logic        unit_clk;
  logic        req_seen;
  logic [1:0]  req_seen_ac;
  logic [15:0] req_seen_words;
  logic        beat_seen;
  logic [1:0]  beat_seen_ac;
  logic [15:0] owed  [4];
  logic [15:0] stale [4];
  logic [3:0]  stale_left;

  assign req_taken  = dma_req_valid & dma_req_ready;
  assign beat_taken = dma_pl_valid & dma_pl_ready;

  for (genvar ac = 0; ac < 4; ac++) begin : g_stale_left
    assign stale_left[ac] = stale[ac] != 16'd0;
  end

  // The handshakes are registered before the counts use them, so the port
  // inputs see no adder. The counts trail by a cycle, which the core reset
  // (several cycles long) covers.
  assign event_en = req_taken | beat_taken | req_seen | beat_seen | ~dma_rst_n;

  clock_gate u_gate_event (.clk(unit_clk), .en(event_en), .scan_en(scan_en), .gclk(event_clk));

  always_ff @(posedge event_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) begin
      req_seen       <= 1'b0;
      req_seen_ac    <= '0;
      req_seen_words <= '0;
      beat_seen      <= 1'b0;
      beat_seen_ac   <= '0;
    end else begin
      req_seen       <= req_taken;
      req_seen_ac    <= dma_req_ac;
      req_seen_words <= (dma_req_len + 16'd3) >> 2;
      beat_seen      <= beat_taken;
      beat_seen_ac   <= dma_pl_ac;
    end
  end

  assign owed_en = req_seen | beat_seen | ~core_rst_in_dma_n | ~dma_rst_n;

  clock_gate u_gate_owed (.clk(unit_clk), .en(owed_en), .scan_en(scan_en), .gclk(owed_clk));

  logic [15:0] owed_next [4];

  always_comb begin
    for (int ac = 0; ac < 4; ac++) begin
      logic add;
      logic sub;
      add = req_seen && req_seen_ac == 2'(ac);
      sub = beat_seen && beat_seen_ac == 2'(ac) && owed[ac] != 16'd0;
      owed_next[ac] = owed[ac] + (add ? req_seen_words : 16'd0) - (sub ? 16'd1 : 16'd0);
    end
  end

  // Only the DMA domain's own reset clears the counts: the host fabric
  // forgets its accepted requests with that reset and with no other.
  always_ff @(posedge owed_clk or negedge dma_rst_n) begin
    if (!dma_rst_n) begin
      for (int ac = 0; ac < 4; ac++) begin
        owed[ac]  <= '0;
        stale[ac] <= '0;
      end
    end else begin
      for (int ac = 0; ac < 4; ac++) begin
        owed[ac] <= owed_next[ac];
        if (!core_rst_in_dma_n) begin
          stale[ac] <= owed_next[ac];
        end else if (beat_seen && beat_seen_ac == 2'(ac) && stale_left[ac]) begin
          stale[ac] <= stale[ac] - 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // payload beats into the buffers (dma_clk)
  // ------------------------------------------------------------------

  // dma_pl_ready is a flop and cannot look at dma_pl_ac, so it falls when
  // any buffer is near full. Each full flag leaves room for the beats in
  // flight behind this decision. A beat is registered at the port and
  // written or dropped one cycle later, so the drop decision and the stale
  // count never see a port input in the same cycle.
  logic        beat_clk;
  logic        beat_data_clk;
  logic        write_data_clk;
  logic        beat_en;
  logic        ready_next;
  logic [3:0]  wr_en_next;
  logic [31:0] beat_data;

  assign ready_next = ~|pbuf_full;
  assign wr_en_next = (beat_seen && !stale_left[beat_seen_ac]) ? 4'(1 << beat_seen_ac) : 4'b0000;
  assign beat_en    = beat_seen | (pbuf_wr_en != 4'b0000) | (ready_next != dma_pl_ready) | ~dma_side_rst_n;

  // unit gate of the DMA side, above the gates of its events, counts and beats
  clock_gate u_gate_unit (.clk(dma_clk), .en(event_en | owed_en | beat_en), .scan_en(scan_en), .gclk(unit_clk));

  clock_gate u_gate_beat (.clk(unit_clk), .en(beat_en), .scan_en(scan_en), .gclk(beat_clk));

  always_ff @(posedge beat_clk or negedge dma_side_rst_n) begin
    if (!dma_side_rst_n) begin
      dma_pl_ready <= 1'b0;
      pbuf_wr_en   <= '0;
    end else begin
      dma_pl_ready <= ready_next;
      pbuf_wr_en   <= wr_en_next;
    end
  end

  clock_gate u_gate_beat_data (.clk(unit_clk), .en(beat_taken), .scan_en(scan_en), .gclk(beat_data_clk));

  always_ff @(posedge beat_data_clk) begin
    if (beat_taken) begin
      beat_data <= dma_pl_data;
    end
  end

  clock_gate u_gate_write_data (.clk(unit_clk), .en(beat_seen), .scan_en(scan_en), .gclk(write_data_clk));

  always_ff @(posedge write_data_clk) begin
    if (beat_seen) begin
      pbuf_wr_data <= beat_data;
    end
  end

  // beats are counted per request, so dma_pl_last is not needed
  logic unused;
  assign unused = dma_pl_last;

endmodule
