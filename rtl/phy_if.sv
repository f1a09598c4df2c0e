// Transmit path to the PHY and the PHY's status inputs. A 16-word FIFO with
// flop storage carries the PSDU from core_clk to phy_clk, where each word
// leaves as two beats, low half first, and is released to the write side only
// after its second beat, so fifo_empty means the PHY has taken everything. The
// request crosses through a two-flop synchronizer that drives phy_tx_req and
// loads the vector as it rises, and the end of transmission and rx_end come
// back as toggles. Their synchronizers and the CCA's run on hub_clk, the core
// clock ahead of the core gate.
module phy_if (
  input  logic        hub_clk,
  input  logic        core_clk,
  input  logic        phy_clk,
  input  logic        core_rst_n,
  input  logic        phy_rst_n,
  input  logic        phy_rst_in_core_n,
  input  logic        core_rst_in_phy_n,
  input  logic        scan_en,
  output logic        phy_tx_req,
  output logic [31:0] phy_tx_vector,
  output logic [15:0] phy_tx_data,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  input  logic        phy_cca,
  input  logic        phy_rx_end,
  input  logic        tx_req,
  input  logic [31:0] tx_vector,
  input  logic        tx_pending,
  output logic        tx_done,
  output logic        cca_busy,
  output logic        rx_end,
  input  logic        asm_wr_valid,
  input  logic [31:0] asm_wr_data,
  output logic        asm_wr_ready,
  input  logic        ba_wr_valid,
  input  logic [31:0] ba_wr_data,
  output logic        ba_wr_ready,
  output logic        fifo_empty,
  output logic        core_clock_request,
  output logic        hub_wake
);

  localparam int DEPTH = 16;
  localparam int AW    = $clog2(DEPTH);
  localparam int PW    = AW + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Either domain's reset clears both sides of a crossing, except that a PHY
  // reset leaves the request's first flop and the armed flag alone.
  logic core_cross_rst_n;
  logic phy_cross_rst_n;

  assign core_cross_rst_n = core_rst_n & phy_rst_in_core_n;
  assign phy_cross_rst_n  = phy_rst_n & core_rst_in_phy_n;

  logic [31:0] storage [DEPTH];

  logic [PW-1:0] rel_gray;
  logic          done_toggle;
  logic          rx_toggle;

  // ------------------------------------------------------------------
  // core side: write ports
  // ------------------------------------------------------------------

  logic          core_gclk;
  logic          store_clk;
  logic          core_active;
  logic          push;
  logic [31:0]   push_data;
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_gray_next;
  logic [PW-1:0] rel_gray_sync;
  logic          full_next;
  logic          wr_ready;
  logic          wr_busy;

  assign push         = (ba_wr_valid | asm_wr_valid) & wr_ready;
  assign push_data    = ba_wr_valid ? ba_wr_data : asm_wr_data;
  assign wr_bin_next  = wr_bin + PW'(push);
  assign wr_gray_next = to_gray(wr_bin_next);
  assign full_next    = wr_gray_next == {~rel_gray_sync[PW-1:PW-2], rel_gray_sync[PW-3:0]};

  assign core_active = push | wr_busy | (wr_gray != rel_gray_sync) | (wr_ready == full_next) | ~core_cross_rst_n;

  clock_gate u_gate_core (.clk(core_clk), .en(core_active), .scan_en(scan_en), .gclk(core_gclk));

  for (genvar i = 0; i < PW; i++) begin : g_rel_sync
    sync_bit u_sync (.clk(core_gclk), .rst_n(core_cross_rst_n), .d(rel_gray[i]), .q(rel_gray_sync[i]));
  end

  always_ff @(posedge core_gclk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_ready <= 1'b0;
      wr_busy  <= 1'b0;
    end else begin
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_gray_next;
      wr_ready <= ~full_next;
      wr_busy  <= wr_gray_next != rel_gray_sync;
    end
  end

  clock_gate u_gate_store (.clk(core_gclk), .en(push), .scan_en(scan_en), .gclk(store_clk));

  always_ff @(posedge store_clk) begin
    if (push) begin
      storage[wr_bin[AW-1:0]] <= push_data;
    end
  end

  // the BlockAck port wins a shared cycle
  assign ba_wr_ready  = wr_ready;
  assign asm_wr_ready = wr_ready & ~ba_wr_valid;
  assign fifo_empty   = ~wr_busy;

  // ------------------------------------------------------------------
  // core side: events and CCA
  // ------------------------------------------------------------------

  logic event_clk;
  logic event_en;
  logic done_sync;
  logic done_seen;
  logic rx_sync;
  logic rx_seen;

  sync_bit u_done_sync (.clk(hub_clk), .rst_n(core_cross_rst_n), .d(done_toggle), .q(done_sync));
  sync_bit u_rx_sync   (.clk(hub_clk), .rst_n(core_cross_rst_n), .d(rx_toggle),   .q(rx_sync));
  sync_bit u_cca_sync  (.clk(hub_clk), .rst_n(core_cross_rst_n), .d(phy_cca),     .q(cca_busy));

  assign tx_done = done_sync ^ done_seen;
  assign rx_end  = rx_sync ^ rx_seen;

  assign event_en = tx_done | rx_end | ~core_cross_rst_n;

  clock_gate u_gate_event (.clk(core_clk), .en(event_en), .scan_en(scan_en), .gclk(event_clk));

  always_ff @(posedge event_clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      done_seen <= 1'b0;
      rx_seen   <= 1'b0;
    end else begin
      done_seen <= done_sync;
      rx_seen   <= rx_sync;
    end
  end

  // ------------------------------------------------------------------
  // core side: transmit armed
  // ------------------------------------------------------------------

  // tx_pending is high while a ring holds a descriptor, a grant or TXOP is
  // under way or a BlockAck is owed. tx_armed follows it and stays high for
  // 15 more cycles, so a short gap never reaches the PHY side. Every request
  // rises at least eight cycles after tx_armed, which leaves the synchronizer
  // time to open the vector gate: a grant needs a valid summary and so a
  // queued descriptor, a continuation comes within a TXOP that has kept
  // tx_pending high since its grant, and a BlockAck response waits for its
  // eighth word, nine cycles after its owed flag raised tx_pending.
  //
  // Only the core reset clears tx_armed and its synchronizer, and tx_pending
  // stays high through a PHY reset while work is queued or under way. A
  // request in the first cycles after a PHY reset therefore finds the PHY
  // side armed, and the vector register loads on the first phy_clk edge after
  // its own reset, the earliest edge that can raise phy_tx_req.
  logic       arm_clk;
  logic       arm_en;
  logic       tx_armed;
  logic [3:0] arm_hold;

  assign arm_en = tx_pending | tx_armed | ~core_rst_n;

  clock_gate u_gate_arm (.clk(core_clk), .en(arm_en), .scan_en(scan_en), .gclk(arm_clk));

  // the event gate reads the synchronizers in the hub
  assign core_clock_request = core_active | event_en | arm_en;
  assign hub_wake = tx_done | rx_end;

  always_ff @(posedge arm_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_armed <= 1'b0;
      arm_hold <= '0;
    end else if (tx_pending) begin
      tx_armed <= 1'b1;
      arm_hold <= '1;
    end else begin
      tx_armed <= arm_hold != '0;
      arm_hold <= arm_hold - 4'(arm_hold != '0);
    end
  end

  // ------------------------------------------------------------------
  // phy side: request and vector
  // ------------------------------------------------------------------

  logic req_fall;
  logic req_last;
  logic busy_sync;
  logic armed_sync;

  // phy_tx_req is the synchronizer's second flop with nothing after it. Only
  // the core reset clears the first flop, so it keeps following tx_req through
  // a PHY reset, and a request registered before the PHY side leaves its reset
  // reaches the pin on the first phy_clk edge after. A cleared first flop
  // would add an edge there and miss the grant's bound at 140 MHz. The core
  // drops tx_req three core_clk edges after the pin falls, well inside the
  // shortest PHY reset, so no request from before the reset survives it. The
  // named block keeps the stage names that the layout scripts look for.
  if (1) begin : u_req_sync
    logic [1:0] stages;

    always_ff @(posedge phy_clk or negedge core_rst_in_phy_n) begin
      if (!core_rst_in_phy_n) begin
        stages[0] <= 1'b0;
      end else begin
        stages[0] <= tx_req;
      end
    end

    always_ff @(posedge phy_clk or negedge phy_cross_rst_n) begin
      if (!phy_cross_rst_n) begin
        stages[1] <= 1'b0;
      end else begin
        stages[1] <= stages[0];
      end
    end
  end

  assign phy_tx_req = u_req_sync.stages[1];

  sync_bit u_busy_sync (.clk(phy_clk), .rst_n(phy_cross_rst_n), .d(wr_busy), .q(busy_sync));
  sync_bit u_armed_sync (.clk(phy_clk), .rst_n(core_rst_in_phy_n), .d(tx_armed), .q(armed_sync));

  // ------------------------------------------------------------------
  // phy side: read and beats
  // ------------------------------------------------------------------

  logic          phy_gclk;
  logic          phy_active;
  logic [PW-1:0] wr_gray_sync;
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rel_bin;
  logic [PW-1:0] rel_bin_next;
  logic [15:0]   high_data;
  logic          high_valid;
  logic          out_high;
  logic [14:0]   beats_left;
  logic          discard;
  logic [1:0]    discard_hold;
  logic          available;
  logic          beat_take;
  logic          slot_free;
  logic          discard_start;
  logic [31:0]   read_word;

  assign available     = rd_gray != wr_gray_sync;
  assign beat_take     = phy_tx_valid & phy_tx_ready;
  assign slot_free     = ~phy_tx_valid | phy_tx_ready;
  assign req_fall      = req_last & ~phy_tx_req;
  assign discard_start = req_fall & (beats_left != '0);
  assign rd_bin_next   = rd_bin + 1'b1;
  assign rel_bin_next  = rel_bin + 1'b1;
  assign read_word     = storage[rd_bin[AW-1:0]];

  assign phy_active = busy_sync | available | phy_tx_valid | high_valid | discard |
                      (req_last != phy_tx_req) | phy_rx_end | ~phy_cross_rst_n;

  clock_gate u_gate_phy (.clk(phy_clk), .en(phy_active), .scan_en(scan_en), .gclk(phy_gclk));

  for (genvar i = 0; i < PW; i++) begin : g_wr_sync
    sync_bit u_sync (.clk(phy_gclk), .rst_n(phy_cross_rst_n), .d(wr_gray[i]), .q(wr_gray_sync[i]));
  end

  // While no request is up and the core side is armed, the vector register
  // follows the core's held vector, so it holds the new one on the edge where
  // phy_tx_req rises. Its enable comes from the synchronizers' last stages
  // alone, which keeps the first stages free of any other load. With nothing
  // queued the register is left alone, as the PHY ignores it then.
  logic vector_en;
  logic vector_clk;

  assign vector_en = (~phy_tx_req & ~req_last & armed_sync) | beat_take | req_fall | ~phy_cross_rst_n;

  clock_gate u_gate_vector (.clk(phy_clk), .en(vector_en), .scan_en(scan_en), .gclk(vector_clk));

  always_ff @(posedge vector_clk or negedge phy_cross_rst_n) begin
    if (!phy_cross_rst_n) begin
      phy_tx_vector <= '0;
      beats_left    <= '0;
    end else if (!phy_tx_req && !req_last && armed_sync) begin
      phy_tx_vector <= tx_vector;
      beats_left    <= tx_vector[15:1];
    end else if (req_fall) begin
      beats_left <= '0;
    end else if (beat_take && beats_left != '0) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  // Words left in the FIFO by an aborted PPDU are dropped, so the next PPDU
  // starts clean. The drop begins one cycle after phy_tx_req falls, so the PHY
  // sees the request low before phy_tx_valid goes low, and it runs for at
  // least four cycles and until the write side is seen idle, which covers a
  // word still crossing when the request fell.
  always_ff @(posedge phy_gclk or negedge phy_cross_rst_n) begin
    if (!phy_cross_rst_n) begin
      req_last      <= 1'b0;
      done_toggle   <= 1'b0;
      rx_toggle     <= 1'b0;
      rd_bin        <= '0;
      rd_gray       <= '0;
      rel_bin       <= '0;
      rel_gray      <= '0;
      phy_tx_data   <= '0;
      phy_tx_valid  <= 1'b0;
      high_data     <= '0;
      high_valid    <= 1'b0;
      out_high      <= 1'b0;
      discard       <= 1'b0;
      discard_hold  <= '0;
    end else begin
      req_last <= phy_tx_req;

      if (phy_rx_end) begin
        rx_toggle <= ~rx_toggle;
      end

      // end of transmission
      if (!discard_start && beat_take && beats_left == 15'd1) begin
        done_toggle <= ~done_toggle;
      end

      // beats out, low half first
      if (discard_start) begin
        discard      <= 1'b1;
        discard_hold <= 2'd3;
        phy_tx_valid <= 1'b0;
        high_valid   <= 1'b0;
        out_high     <= 1'b0;
        rel_bin      <= rd_bin;
        rel_gray     <= rd_gray;
      end else if (discard) begin
        if (available) begin
          rd_bin   <= rd_bin_next;
          rd_gray  <= to_gray(rd_bin_next);
          rel_bin  <= rd_bin_next;
          rel_gray <= to_gray(rd_bin_next);
        end
        if (discard_hold != '0) begin
          discard_hold <= discard_hold - 1'b1;
        end else if (!available && !busy_sync) begin
          discard <= 1'b0;
        end
      end else begin
        if (beat_take && out_high) begin
          rel_bin  <= rel_bin_next;
          rel_gray <= to_gray(rel_bin_next);
        end
        if (slot_free) begin
          if (high_valid) begin
            phy_tx_data  <= high_data;
            phy_tx_valid <= 1'b1;
            high_valid   <= 1'b0;
            out_high     <= 1'b1;
          end else if (available) begin
            phy_tx_data  <= read_word[15:0];
            phy_tx_valid <= 1'b1;
            high_data    <= read_word[31:16];
            high_valid   <= 1'b1;
            out_high     <= 1'b0;
            rd_bin       <= rd_bin_next;
            rd_gray      <= to_gray(rd_bin_next);
          end else begin
            phy_tx_valid <= 1'b0;
          end
        end
      end
    end
  end

  // The checks are armed by the first reset of each side, so a random start
  // is not judged.
  logic phy_checks_armed = 1'b0;
  logic core_checks_armed = 1'b0;

  always_ff @(posedge phy_clk) phy_checks_armed <= phy_checks_armed | ~phy_cross_rst_n;
  always_ff @(posedge core_clk) core_checks_armed <= core_checks_armed | ~core_cross_rst_n;

  // the vector gate is open on the edge where phy_tx_req rises
  assert property (@(posedge phy_clk) disable iff (phy_cross_rst_n !== 1'b1 || !phy_checks_armed)
    $rose(phy_tx_req) |-> $past(vector_en));

  // tx_armed has been high for the eight cycles before tx_req rises, also
  // across a PHY reset
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !core_checks_armed)
    $rose(tx_req) |-> ($past(tx_armed, 1) && $past(tx_armed, 2) && $past(tx_armed, 3) && $past(tx_armed, 4) &&
                       $past(tx_armed, 5) && $past(tx_armed, 6) && $past(tx_armed, 7) && $past(tx_armed, 8)));

endmodule
