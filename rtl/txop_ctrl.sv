// Runs the TXOP of the granted engine. The request and the TXVECTOR are
// registered in the cycle after the grant, selected from the engines'
// summaries by the one-hot grant. The controller then waits for the BlockAck
// or the response timeout, has the queue manager resolve the aggregate, and
// sends the next aggregate SIFS after the BlockAck while the TXOP limit
// allows. A second small machine sends the BlockAck responses that the
// scoreboard has put into the PHY FIFO.
module txop_ctrl
  import edca_pkg::*;
#(
  parameter int NUM_VIF = 8,
  parameter int NE = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       grant_valid,
  input  logic [5:0]                 grant_engine,
  input  logic [NE-1:0]              grant,
  input  logic [NE*SUMMARY_BITS-1:0] summaries,
  input  logic [NE-1:0]              sum_valid,
  input  logic [NE*8-1:0]            eng_txop_limit,
  input  logic                       us_tick,
  input  logic [7:0]                 cfg_us_div,
  input  logic [5:0]                 cfg_sifs_us,
  input  logic [9:0]                 cfg_resp_timeout_us,
  input  logic [3:0]                 cfg_ba_rate,
  output logic                       tx_req,
  output logic [31:0]                tx_vector,
  input  logic                       tx_done,
  input  logic                       rx_end,
  input  logic                       cca_busy,
  input  logic                       phy_in_reset,
  input  logic                       dma_in_reset,
  output logic                       tx_busy,
  output logic                       hold_valid,
  output logic [5:0]                 hold_engine,
  output logic                       fetch_start,
  output logic [5:0]                 fetch_engine,
  output logic [4:0]                 fetch_count,
  output logic                       resolve_valid,
  output logic                       resolve_timeout,
  output logic [11:0]                resolve_ssn,
  output logic [63:0]                resolve_bitmap,
  input  logic                       resolve_done,
  input  logic [4:0]                 resolve_acked,
  input  logic                       ba_rx_valid,
  input  logic [2:0]                 ba_rx_tid,
  input  logic [11:0]                ba_rx_ssn,
  input  logic [63:0]                ba_rx_bitmap,
  output logic                       asm_start,
  output logic [1:0]                 asm_ac,
  output logic                       asm_drain,
  output logic                       asm_flush,
  input  logic                       asm_busy,
  input  logic                       asm_done,
  input  logic                       ba_resp_pending,
  input  logic                       ba_building,
  input  logic                       agg_open,
  output logic                       tx_claim,
  output logic                       ba_resp_sent,
  output logic                       txop_done,
  output logic [5:0]                 txop_done_engine,
  output logic                       txop_ok,
  output logic [31:0]                status,
  output logic                       clock_request,
  output logic                       hub_wake
);

  // The request stays low this many core cycles between two PPDUs, which
  // covers the two phy_clk cycles the PHY needs to see it low.
  localparam logic [2:0] GAP_CYCLES = 3'd6;

  typedef enum logic [2:0] {
    S_IDLE,
    S_TX,
    S_ABORT,
    S_WAIT_BA,
    S_RESOLVE,
    S_BURST
  } state_t;

  state_t      state;
  logic [5:0]  active_engine;
  logic        ba_active;
  logic [21:0] vector;
  logic [2:0]  active_tid;
  logic [9:0]  timer_us;
  logic [13:0] elapsed_us;
  logic [7:0]  elapsed_cycles;
  logic [1:0]  settle;
  logic [2:0]  gap;
  logic        dma_seen;
  logic        reset_between;
  logic [5:0]  since_rx_us;
  logic [7:0]  since_rx_cycles;
  logic        rx_fresh;
  logic        cca_seen;
  logic        cont_claim;
  logic        resp_rx;
  logic [9:0]  resp_us;

  // next aggregate of the engine in the burst
  logic [15:0] next_length;
  logic [3:0]  next_mcs;
  logic [4:0]  next_count;
  logic [2:0]  next_tid;
  logic [12:0] next_airtime;
  logic [7:0]  next_limit;
  logic        next_valid;

  // summary of the winner, or of the active engine while a TXOP runs
  logic [NE-1:0]           active_select;
  logic [NE-1:0]           select;
  logic [SUMMARY_BITS-1:0] select_bits;
  summary_t                chosen;
  logic                    chosen_valid;
  logic [7:0]              chosen_limit;

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      active_select[e] = active_engine == 6'(e);
    end
  end

  assign select = (state == S_IDLE) ? grant : active_select;

  always_comb begin
    select_bits = '0;
    chosen_valid = 1'b0;
    chosen_limit = '0;
    for (int e = 0; e < NE; e++) begin
      select_bits = select_bits | (summaries[e*SUMMARY_BITS +: SUMMARY_BITS] & {SUMMARY_BITS{select[e]}});
      chosen_valid = chosen_valid | (sum_valid[e] & select[e]);
      chosen_limit = chosen_limit | (eng_txop_limit[e*8 +: 8] & {8{select[e]}});
    end
  end

  assign chosen = summary_t'(select_bits);

  // shared resources
  logic in_reset;
  logic ba_busy;
  logic rx_gap_over;
  logic next_fits;
  logic resolved_ok;

  assign in_reset = phy_in_reset || dma_in_reset;
  assign ba_busy = ba_active || ba_resp_pending || ba_resp_sent;
  assign rx_gap_over = since_rx_us >= cfg_sifs_us;
  assign next_fits = next_valid && (next_limit != '0) &&
                     ({1'b0, elapsed_us} + {2'b00, next_airtime} <= {2'b00, next_limit, 5'b00000});
  assign resolved_ok = !resolve_timeout && (resolve_acked != '0);

  // main gate
  logic main_en;
  logic main_clk;

  assign main_en = (state != S_IDLE) || ba_active || grant_valid || ba_resp_pending || ba_resp_sent ||
                   txop_done || fetch_start || asm_start || asm_drain || asm_flush || resolve_valid ||
                   (gap != '0);

  clock_gate u_gate_main (.clk(clk), .en(main_en | ~rst_n), .scan_en(scan_en), .gclk(main_clk));

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      active_engine <= '0;
      ba_active <= 1'b0;
      tx_req <= 1'b0;
      vector <= '0;
      active_tid <= '0;
      hold_valid <= 1'b0;
      fetch_start <= 1'b0;
      fetch_count <= '0;
      asm_start <= 1'b0;
      asm_drain <= 1'b0;
      asm_flush <= 1'b0;
      resolve_valid <= 1'b0;
      resolve_timeout <= 1'b0;
      resolve_ssn <= '0;
      resolve_bitmap <= '0;
      txop_done <= 1'b0;
      txop_ok <= 1'b0;
      ba_resp_sent <= 1'b0;
      timer_us <= '0;
      elapsed_us <= '0;
      elapsed_cycles <= '0;
      settle <= '0;
      gap <= '0;
      dma_seen <= 1'b0;
      reset_between <= 1'b0;
      next_length <= '0;
      next_mcs <= '0;
      next_count <= '0;
      next_tid <= '0;
      next_airtime <= '0;
      next_limit <= '0;
      next_valid <= 1'b0;
      cont_claim <= 1'b0;
      resp_us <= '0;
    end else begin
      // pulses and free counters
      fetch_start <= 1'b0;
      asm_start <= 1'b0;
      asm_drain <= 1'b0;
      asm_flush <= 1'b0;
      resolve_valid <= 1'b0;
      txop_done <= 1'b0;
      ba_resp_sent <= 1'b0;
      cont_claim <= 1'b0;
      dma_seen <= dma_in_reset;
      // A PHY or DMA reset seen after the PPDU was sent whole, while it waits
      // for its BlockAck or its outcome, ends the TXOP once the PPDU is
      // resolved, however short the reset.
      if (state == S_WAIT_BA || state == S_RESOLVE) begin
        reset_between <= reset_between || in_reset;
      end else begin
        reset_between <= 1'b0;
      end
      if (gap != '0) begin
        gap <= gap - 3'd1;
      end
      if (us_tick && timer_us != '1) begin
        timer_us <= timer_us + 10'd1;
      end
      if (state != S_IDLE) begin
        if (elapsed_cycles < cfg_us_div) begin
          elapsed_cycles <= elapsed_cycles + 8'd1;
        end else begin
          elapsed_cycles <= '0;
          if (elapsed_us != '1) begin
            elapsed_us <= elapsed_us + 14'd1;
          end
        end
      end
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      // latch the next aggregate
      if (state == S_BURST) begin
        next_length <= chosen.length;
        next_mcs <= chosen.mcs;
        next_count <= chosen.count;
        next_tid <= chosen.tid;
        next_airtime <= chosen.airtime;
        next_limit <= chosen_limit;
        next_valid <= chosen_valid;
      end

      case (state)
        S_IDLE: begin
          if (grant_valid) begin
            active_engine <= grant_engine;
            if (in_reset) begin
              txop_done <= 1'b1;
              txop_ok <= 1'b0;
            end else begin
              tx_req <= 1'b1;
              vector <= {1'b0, 1'b1, chosen.mcs, chosen.length};
              active_tid <= chosen.tid;
              fetch_count <= chosen.count;
              fetch_start <= 1'b1;
              asm_start <= 1'b1;
              hold_valid <= 1'b1;
              elapsed_us <= 14'd1;
              elapsed_cycles <= '0;
              state <= S_TX;
            end
          end
        end

        S_TX: begin
          if (dma_in_reset) begin
            tx_req <= 1'b0;
            gap <= GAP_CYCLES;
            asm_flush <= 1'b1;
            settle <= '0;
            state <= S_ABORT;
          end else if (phy_in_reset) begin
            tx_req <= 1'b0;
            gap <= GAP_CYCLES;
            asm_drain <= 1'b1;
            settle <= '0;
            state <= S_ABORT;
          end else if (tx_done) begin
            tx_req <= 1'b0;
            gap <= GAP_CYCLES;
            timer_us <= '0;
            state <= S_WAIT_BA;
          end
        end

        // A DMA reset while the assembler drains cuts off its list, so it
        // gets a flush as well.
        S_ABORT: begin
          if (dma_in_reset && !dma_seen) begin
            asm_flush <= 1'b1;
          end else if (settle >= 2'd2 && !asm_busy) begin
            resolve_valid <= 1'b1;
            resolve_timeout <= 1'b1;
            resolve_ssn <= '0;
            resolve_bitmap <= '0;
            state <= S_RESOLVE;
          end
        end

        S_WAIT_BA: begin
          if (ba_rx_valid && ba_rx_tid == active_tid) begin
            resolve_valid <= 1'b1;
            resolve_timeout <= 1'b0;
            resolve_ssn <= ba_rx_ssn;
            resolve_bitmap <= ba_rx_bitmap;
            timer_us <= '0;
            state <= S_RESOLVE;
          end else if (timer_us >= cfg_resp_timeout_us) begin
            resolve_valid <= 1'b1;
            resolve_timeout <= 1'b1;
            resolve_ssn <= '0;
            resolve_bitmap <= '0;
            state <= S_RESOLVE;
          end
        end

        // The engine takes txop_ok as the PPDU's outcome where the hold
        // ends, so a success resets its CW and retry count before the burst.
        // A reset since the PPDU was sent ends the TXOP with that outcome.
        S_RESOLVE: begin
          if (resolve_done) begin
            hold_valid <= 1'b0;
            txop_ok <= resolved_ok;
            if (resolved_ok && chosen_limit != '0 && !reset_between && !in_reset) begin
              settle <= '0;
              state <= S_BURST;
            end else begin
              txop_done <= 1'b1;
              state <= S_IDLE;
            end
          end
        end

        // The engine drops its summary one cycle after the hold ends, so the
        // latched summary is trusted from the second cycle on. The next PPDU
        // is timed from the phy_rx_end of the BlockAck, and the TXOP ends if
        // that never comes within the response timeout. The continuation is
        // claimed for one cycle (cont_claim, which stops the scoreboard from
        // sending) before its request, and a response owed by then goes
        // first and ends the TXOP. A reset in this state ends the TXOP with
        // the success of the PPDU before it.
        S_BURST: begin
          if (in_reset || (!rx_fresh && timer_us >= cfg_resp_timeout_us)) begin
            txop_done <= 1'b1;
            txop_ok <= 1'b1;
            state <= S_IDLE;
          end else if (settle >= 2'd2 && rx_fresh && rx_gap_over) begin
            if (next_fits && !ba_busy && gap == '0 && !cont_claim) begin
              cont_claim <= 1'b1;
            end else if (next_fits && !ba_busy && gap == '0) begin
              tx_req <= 1'b1;
              vector <= {1'b0, 1'b1, next_mcs, next_length};
              active_tid <= next_tid;
              fetch_count <= next_count;
              fetch_start <= 1'b1;
              asm_start <= 1'b1;
              hold_valid <= 1'b1;
              state <= S_TX;
            end else begin
              txop_done <= 1'b1;
              txop_ok <= 1'b1;
              state <= S_IDLE;
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // BlockAck response. Its request waits until the eighth word is written,
      // nine cycles after the send raised ba_resp_pending and with it
      // tx_pending, so tx_armed leads it by eight cycles as it does a grant's.
      // It is timed from its aggregate's phy_rx_end (resp_rx) or, when that
      // has not come within the response timeout, goes then.
      if (ba_resp_sent || !ba_resp_pending || ba_active) begin
        resp_us <= '0;
      end else if (us_tick && resp_us != '1) begin
        resp_us <= resp_us + 10'd1;
      end

      if (ba_active) begin
        if (tx_done || phy_in_reset) begin
          tx_req <= 1'b0;
          gap <= GAP_CYCLES;
          ba_active <= 1'b0;
          ba_resp_sent <= 1'b1;
        end
      end else if (ba_resp_pending && !ba_resp_sent) begin
        if (phy_in_reset) begin
          ba_resp_sent <= 1'b1;
        end else if (state != S_TX && gap == '0 && !ba_building &&
                     ((resp_rx && rx_gap_over) || resp_us >= cfg_resp_timeout_us)) begin
          tx_req <= 1'b1;
          vector <= {1'b1, 1'b0, cfg_ba_rate, 16'd32};
          ba_active <= 1'b1;
        end
      end
    end
  end

  // Time since the last received PPDU. It has its own prescaler, started by
  // rx_end, because us_tick has no fixed phase to phy_rx_end. The status
  // records of a PPDU may come before or after its phy_rx_end, so the next
  // PPDU of a burst only counts from an rx_end that came after the carrier
  // last rose and after our own last transmission (rx_fresh). A response
  // counts from an rx_end that came after the OPEN_RA_LO record of the
  // latest aggregate (resp_rx), whatever the carrier has done since.
  logic rx_en;
  logic rx_clk;

  assign rx_en = rx_end || (since_rx_us != '1) || (cca_busy != cca_seen) || tx_done || agg_open;

  clock_gate u_gate_rx (.clk(clk), .en(rx_en | ~rst_n), .scan_en(scan_en), .gclk(rx_clk));

  // rx_end, tx_done and cca_busy come from synchronizers in the hub
  assign clock_request = main_en | rx_en | ~rst_n;
  assign hub_wake = rx_end || (cca_busy != cca_seen) || tx_done;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      cca_seen <= 1'b0;
      rx_fresh <= 1'b0;
      resp_rx <= 1'b0;
    end else begin
      cca_seen <= cca_busy;
      if (rx_end) begin
        rx_fresh <= 1'b1;
      end else if ((cca_busy && !cca_seen) || tx_done) begin
        rx_fresh <= 1'b0;
      end
      if (agg_open) begin
        resp_rx <= 1'b0;
      end else if (rx_end) begin
        resp_rx <= 1'b1;
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      since_rx_us <= '1;
      since_rx_cycles <= '0;
    end else if (rx_end) begin
      since_rx_us <= '0;
      since_rx_cycles <= '0;
    end else if (since_rx_us != '1) begin
      if (since_rx_cycles >= cfg_us_div) begin
        since_rx_us <= since_rx_us + 6'd1;
        since_rx_cycles <= '0;
      end else begin
        since_rx_cycles <= since_rx_cycles + 8'd1;
      end
    end
  end

  // outputs
  assign tx_vector = {10'b0, vector};
  assign hold_engine = active_engine;
  assign fetch_engine = active_engine;
  assign txop_done_engine = active_engine;
  assign asm_ac = active_engine[1:0];
  assign tx_busy = (state != S_IDLE) || ba_active || ba_resp_pending || asm_busy;

  // a PPDU decided or under way, in every cycle from the one that decides it:
  // the grant, a continuation's claim, then the request until it falls
  assign tx_claim = grant_valid || cont_claim || (tx_req && !ba_active);
  assign status = {24'b0, ba_active || ba_resp_pending, active_engine, state != S_IDLE};

  logic unused;
  assign unused = ^{asm_done, chosen.station};

  // The checks are armed by the first reset, so a random start is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) checks_armed <= checks_armed | ~rst_n;

  // request and TXVECTOR in the cycle after the grant, which no response meets
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (grant_valid && state == S_IDLE && !ba_busy && !in_reset) |=> (tx_req && !ba_active && vector[20]));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (grant_valid && state == S_IDLE && !in_reset) |-> !ba_busy);

endmodule
