// One EDCA engine: its copy of the configuration, contention window, backoff
// and AIFS counters, retry count and the summary of its next aggregate. The
// expire flop is computed from the engine's next state, so on a slot boundary
// it already tells whether the engine expires there and the arbiter grants
// from flops. A configuration write takes effect at one configuration event,
// which waits while a boundary is decided and while the engine is granted or
// holds the transmitter.
module backoff_engine
  import edca_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] cfg,
  input  logic        cfg_toggle,
  input  logic        global_enable,
  input  logic        slot_en,
  input  logic        medium_busy,
  input  logic        sum_wr_valid,
  input  logic [5:0]  sum_wr_engine,
  input  logic        sum_wr_set,
  input  summary_t    sum_wr_data,
  input  logic        enq_to_empty,
  input  logic        grant,
  input  logic        collide,
  input  logic        hold_valid,
  input  logic [5:0]  hold_engine,
  input  logic        txop_done,
  input  logic [5:0]  txop_done_engine,
  input  logic        txop_ok,
  output logic        expire,
  output summary_t    summary,
  output logic        sum_valid,
  output logic        cfg_event,
  output logic        drop_head,
  output logic [31:0] status,
  output logic        clock_request
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1 ^ 16'(ENGINE * 257);
  localparam logic [4:0]  AIFS_TOP = 5'd16;

  // CW = 2^ECW - 1, ECW clamped at 10
  function automatic logic [9:0] window(input logic [3:0] ecw);
    logic [9:0] mask;
    for (int i = 0; i < 10; i++) begin
      mask[i] = ecw > 4'(i);
    end
    return mask;
  endfunction

  // AIFS count after one more boundary, saturating
  function automatic logic [4:0] aifs_step(input logic [4:0] count);
    return (count == AIFS_TOP) ? AIFS_TOP : count + 5'd1;
  endfunction

  logic [3:0]  aifsn;
  logic [3:0]  ecw_min;
  logic [3:0]  ecw_max;
  logic [3:0]  retry_limit;
  logic        cfg_enable;
  logic        cfg_seen;
  logic        fresh;
  logic        pending_seen;
  logic        global_seen;
  logic        hold_seen;
  logic [4:0]  aifs_count;
  logic [9:0]  backoff;
  logic [9:0]  cw;
  logic [3:0]  retry;
  logic [15:0] lfsr;
  logic        in_txop;
  logic        sum_present;

  // configuration event
  logic holding;
  logic held;
  logic pending;
  logic cfg_fire;
  logic enable_rise;
  logic enabled;

  assign holding = hold_valid && (hold_engine == 6'(ENGINE));
  assign held = grant || holding;
  assign pending = fresh || (cfg_toggle != cfg_seen) || (cfg[31] != cfg_enable);
  assign cfg_fire = pending && !slot_en && !held;
  assign enable_rise = cfg_fire && cfg[31] && !cfg_enable;
  assign enabled = cfg_enable && global_enable;

  // Summary writes are dropped while a configuration change is outstanding.
  // The event that follows makes the queue manager walk the ring again.
  logic sum_accept;

  assign sum_accept = sum_wr_valid && (sum_wr_engine == 6'(ENGINE)) && !held && !pending && !cfg_event;

  // outcome of a contention, a PPDU or a TXOP
  logic txop_end;
  logic ppdu_ok;
  logic failed;
  logic enq_draw;
  logic draw;

  assign txop_end = txop_done && (txop_done_engine == 6'(ENGINE));
  // txop_ctrl sets txop_ok to the PPDU's outcome on the edge that ends the
  // hold, so a success inside a burst resets CW and retry count without a draw.
  assign ppdu_ok = hold_seen && !holding && txop_ok;
  assign failed = collide || (txop_end && !txop_ok);
  assign enq_draw = enq_to_empty && enabled && medium_busy && !in_txop && !sum_present && (backoff == '0);
  assign draw = enable_rise || collide || txop_end || enq_draw;

  logic [9:0]  cw_min;
  logic [9:0]  cw_max;
  logic [10:0] cw_double;
  logic [4:0]  retry_up;
  logic [9:0]  cw_next;
  logic [3:0]  retry_next;
  logic        drop_now;

  assign cw_min = window(ecw_min);
  assign cw_max = window(ecw_max);
  assign cw_double = {cw, 1'b1};
  assign retry_up = {1'b0, retry} + 5'd1;

  always_comb begin
    cw_next = cw;
    retry_next = retry;
    drop_now = 1'b0;
    if (enable_rise) begin
      cw_next = window(cfg[7:4]);
      retry_next = '0;
    end else if (failed) begin
      if (retry_up > {1'b0, retry_limit}) begin
        cw_next = cw_min;
        retry_next = '0;
        drop_now = 1'b1;
      end else begin
        cw_next = (cw_double > {1'b0, cw_max}) ? cw_max : cw_double[9:0];
        retry_next = retry_up[3:0];
      end
    end else if (txop_end || ppdu_ok) begin
      cw_next = cw_min;
      retry_next = '0;
    end
  end

  // counters
  logic [15:0] lfsr_step;
  logic [15:0] lfsr_next;
  logic [4:0]  aifs_next;
  logic [9:0]  backoff_next;

  assign lfsr_step = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

  always_comb begin
    aifs_next = aifs_count;
    if (medium_busy) begin
      aifs_next = '0;
    end else if (slot_en) begin
      aifs_next = aifs_step(aifs_count);
    end
  end

  always_comb begin
    lfsr_next = lfsr;
    backoff_next = backoff;
    if (draw) begin
      lfsr_next = lfsr_step;
      backoff_next = lfsr_step[9:0] & cw_next;
    end else if (slot_en && enabled && !in_txop && aifs_step(aifs_count) > {1'b0, aifsn} && backoff != '0) begin
      backoff_next = backoff - 10'd1;
    end
  end

  // summary and TXOP flags
  logic in_txop_next;
  logic sum_present_next;

  always_comb begin
    in_txop_next = in_txop;
    if (grant) begin
      in_txop_next = 1'b1;
    end else if (txop_end) begin
      in_txop_next = 1'b0;
    end
  end

  // The frozen summary is stale once the PPDU has been resolved, so it is
  // dropped when the hold ends and the queue manager writes a fresh one.
  // A head drop clears it at once, since it still names the dropped MPDU, and
  // the queue manager writes no new one until the drop has completed.
  always_comb begin
    sum_present_next = sum_present;
    if (cfg_fire || drop_now) begin
      sum_present_next = 1'b0;
    end else if (sum_accept) begin
      sum_present_next = sum_wr_set;
    end else if (hold_seen && !holding) begin
      sum_present_next = 1'b0;
    end
  end

  // expiry at the next boundary
  logic [4:0] aifs_reach;
  logic       expire_next;

  assign aifs_reach = aifs_step(aifs_next);
  assign expire_next = enabled && sum_present_next && !in_txop_next && !pending &&
                       (aifs_reach >= {1'b0, aifsn}) &&
                       (backoff_next == '0 || (aifs_reach > {1'b0, aifsn} && backoff_next == 10'd1));

  // state gate
  logic state_en;
  logic state_clk;

  assign state_en = slot_en || (medium_busy && aifs_count != '0) || pending || pending_seen ||
                    cfg_event || drop_head || grant || collide || txop_end || sum_accept || enq_draw ||
                    (holding != hold_seen) || (global_enable != global_seen);

  clock_gate u_gate_state (.clk(clk), .en(state_en | ~rst_n), .scan_en(scan_en), .gclk(state_clk));

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      aifsn <= '0;
      ecw_min <= '0;
      ecw_max <= '0;
      retry_limit <= '0;
      cfg_enable <= 1'b0;
      cfg_seen <= 1'b0;
      fresh <= 1'b1;
      cfg_event <= 1'b0;
    end else begin
      cfg_event <= cfg_fire;
      if (cfg_fire) begin
        aifsn <= cfg[3:0];
        ecw_min <= cfg[7:4];
        ecw_max <= cfg[11:8];
        retry_limit <= cfg[15:12];
        cfg_enable <= cfg[31];
        cfg_seen <= cfg_toggle;
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_seen <= 1'b0;
      global_seen <= 1'b0;
      hold_seen <= 1'b0;
      aifs_count <= '0;
      backoff <= '0;
      cw <= '0;
      retry <= '0;
      lfsr <= LFSR_SEED;
      in_txop <= 1'b0;
      sum_present <= 1'b0;
      expire <= 1'b0;
      drop_head <= 1'b0;
    end else begin
      pending_seen <= pending;
      global_seen <= global_enable;
      hold_seen <= holding;
      aifs_count <= aifs_next;
      backoff <= backoff_next;
      cw <= cw_next;
      retry <= retry_next;
      lfsr <= lfsr_next;
      in_txop <= in_txop_next;
      sum_present <= sum_present_next;
      expire <= expire_next;
      drop_head <= drop_now;
    end
  end

  // summary
  logic summary_en;
  logic summary_clk;

  assign summary_en = sum_accept && sum_wr_set;

  clock_gate u_gate_summary (.clk(clk), .en(summary_en | ~rst_n), .scan_en(scan_en), .gclk(summary_clk));

  // The VIF's unit gate above this engine opens whenever either gate here does.
  assign clock_request = state_en | summary_en | ~rst_n;

  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      summary <= '0;
    end else if (summary_en) begin
      summary <= sum_wr_data;
    end
  end

  // A disabled engine shows no summary, so a burst does not go on with it.
  assign sum_valid = sum_present && enabled;
  assign status = {2'b00, sum_valid, retry, backoff, cw, 5'b00000};

  // TXOP limit is used by the queue manager and the TXOP controller
  logic unused;
  assign unused = ^cfg[30:16];

endmodule
