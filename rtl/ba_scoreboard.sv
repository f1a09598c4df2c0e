// The scoreboard takes receive status records in order, one per cycle, from
// its input register or from a small FIFO behind it. The active station/TID
// pair is cached in registers; a record of another pair reads the new entry,
// writes the cached one back and waits for the read data, three cycles in all,
// while later records queue. END with a BlockAck request writes the eight
// response words in the eight cycles after it was registered. Host agreement
// requests use the SRAM port in a cycle without records and update the cached
// pair in that same cycle when they name it. After a reset every agreement is
// written invalid, one entry per cycle, and meanwhile records are ignored and
// SB_CMD reads busy.
module ba_scoreboard #(
  parameter int NUM_VIF = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  rxs_valid,
  input  logic [31:0]           rxs_data,
  input  logic [NUM_VIF*48-1:0] cfg_bssid,
  input  logic [9:0]            cfg_ba_dur_us,
  input  logic [5:0]            cfg_sifs_us,
  output logic                  bm_men,
  output logic                  bm_wen,
  output logic [7:0]            bm_addr,
  output logic [63:0]           bm_wdata,
  input  logic [63:0]           bm_rdata,
  output logic                  sq_men,
  output logic                  sq_wen,
  output logic [7:0]            sq_addr,
  output logic [15:0]           sq_wdata,
  input  logic [15:0]           sq_rdata,
  input  logic                  sb_req_toggle,
  input  logic                  sb_req_write,
  input  logic [7:0]            sb_req_index,
  input  logic [12:0]           sb_req_wdata,
  output logic                  sb_rsp_toggle,
  output logic [12:0]           sb_rsp_rdata,
  output logic [63:0]           sb_rsp_bitmap,
  output logic                  nav_load,
  output logic [15:0]           nav_us,
  output logic                  ba_rx_valid,
  output logic [2:0]            ba_rx_tid,
  output logic [11:0]           ba_rx_ssn,
  output logic [63:0]           ba_rx_bitmap,
  output logic                  ba_wr_valid,
  output logic [31:0]           ba_wr_data,
  input  logic                  ba_wr_ready,
  input  logic                  fifo_empty,
  input  logic                  asm_busy,
  input  logic                  tx_claim,
  input  logic                  phy_in_reset,
  output logic                  ba_start,
  output logic                  ba_building,
  output logic                  agg_open,
  output logic                  ba_resp_pending,
  input  logic                  ba_resp_sent,
  output logic [15:0]           cnt_ba_dropped,
  input  logic                  cnt_clear,
  output logic                  clock_request
);

  import edca_pkg::*;

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_WRITE_BACK,
    LOAD_DATA
  } load_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT1,
    HOST_WAIT2
  } host_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] ssn;
    logic [63:0] bitmap;
  } entry_t;

  // window rule of the specification
  function automatic entry_t window_rule(input entry_t entry, input logic [11:0] sn);
    entry_t      result;
    logic [11:0] distance;
    logic [63:0] shifted;
    result = entry;
    distance = sn - entry.ssn;
    if (entry.valid) begin
      if (distance[11:6] == 6'd0) begin
        result.bitmap[distance[5:0]] = 1'b1;
      end else if (!distance[11]) begin
        // distance 64 to 126 shifts by 1 + distance[5:0]; from 127 on all bits go
        shifted = (entry.bitmap >> 1) >> distance[5:0];
        if (distance[10:7] != 4'd0 || distance[6:0] == 7'h7F) begin
          shifted = '0;
        end
        shifted[63] = 1'b1;
        result.bitmap = shifted;
        result.ssn = sn - 12'd63;
      end
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // clock gate
  // ------------------------------------------------------------------

  logic gclk;
  logic active;

  logic              in_valid;
  logic [31:0]       in_data;
  logic [31:0]       fifo [FIFO_DEPTH];
  logic [1:0]        fifo_rd;
  logic [1:0]        fifo_wr;
  logic [2:0]        fifo_count;
  load_t             load;
  host_t             host;
  logic              req_toggle_q;
  logic              rsp_toggle;
  logic [3:0]        ba_word;
  logic              clearing;
  logic [7:0]        clear_index;

  assign active = rxs_valid | in_valid | (fifo_count != 3'd0) | (load != LOAD_IDLE)
                | (host != HOST_IDLE) | (sb_req_toggle != req_toggle_q)
                | (req_toggle_q != rsp_toggle) | (ba_word != 4'd0)
                | (ba_resp_pending & ba_resp_sent) | cnt_clear | nav_load | ba_rx_valid | agg_open
                | clearing | ~rst_n;

  // the host sees a request outstanding until the clear is over
  assign sb_rsp_toggle = clearing ? ~sb_req_toggle : rsp_toggle;

  clock_gate u_gate (.clk(clk), .en(active), .scan_en(scan_en), .gclk(gclk));

  assign clock_request = active;

  // ------------------------------------------------------------------
  // record stream
  // ------------------------------------------------------------------

  logic        head_valid;
  logic        head_from_fifo;
  logic [31:0] head;
  logic [3:0]  head_type;
  logic        consume;

  assign head_from_fifo = fifo_count != 3'd0;
  assign head_valid = head_from_fifo | in_valid;
  assign head = head_from_fifo ? fifo[fifo_rd] : in_data;
  assign head_type = head[31:28];

  // aggregate context
  logic [47:0] ra;
  logic [15:0] response_duration;
  logic [4:0]  station;
  logic [3:0]  vif;
  logic        aggregate_seen;

  // cached pair
  logic        cache_loaded;
  logic [7:0]  cache_index;
  entry_t      cache;
  logic        cache_dirty;

  logic [7:0]  head_index;
  logic        head_good;
  logic        head_hit;
  entry_t      cache_updated;
  entry_t      loaded_entry;
  entry_t      loaded_updated;

  assign head_index = {station, head[14:12]};
  assign head_good = head[15];
  assign head_hit = cache_loaded & (cache_index == head_index);
  assign cache_updated = window_rule(cache, head[11:0]);
  assign loaded_entry = '{valid: sq_rdata[12], ssn: sq_rdata[11:0], bitmap: bm_rdata};
  assign loaded_updated = window_rule(loaded_entry, head[11:0]);

  // step decisions
  logic idle_head;
  logic mpdu_hit;
  logic pair_change;
  logic write_back;
  logic end_request;
  logic ba_send;
  logic ba_drop;
  logic host_pending;
  logic host_serve;
  logic host_cached;

  assign idle_head = head_valid & (load == LOAD_IDLE);
  assign mpdu_hit = idle_head & (head_type == RXS_MPDU) & head_good & head_hit;
  assign pair_change = idle_head & (head_type == RXS_MPDU) & head_good & ~head_hit;
  assign write_back = (load == LOAD_WRITE_BACK) & cache_loaded & cache_dirty;

  assign end_request = idle_head & (head_type == RXS_END) & head[0] & aggregate_seen
                     & cache_loaded & cache.valid;
  // A PPDU decided in this same cycle shows only in tx_claim, so it is
  // checked here beside the FIFO and the assembler.
  assign ba_send = end_request & fifo_empty & ~asm_busy & ~ba_resp_pending & (ba_word == 4'd0)
                 & ~tx_claim & ~phy_in_reset;
  assign ba_drop = end_request & ~ba_send;

  // the send keeps a slot boundary from being registered on the next edge,
  // and txop_ctrl raises the response's request only after the eighth word
  assign ba_start = ba_send;
  assign ba_building = ba_word != 4'd0;

  assign host_pending = (req_toggle_q != rsp_toggle) & (host == HOST_IDLE);
  assign host_serve = host_pending & ~head_valid & (load == LOAD_IDLE) & ~clearing;
  assign host_cached = cache_loaded & (cache_index == sb_req_index);

  assign consume = (idle_head & ~pair_change) | (load == LOAD_DATA);

  // SRAM port
  always_comb begin
    sq_men = 1'b0;
    sq_wen = 1'b0;
    sq_addr = sb_req_index;
    sq_wdata = {3'b000, sb_req_wdata};
    bm_wdata = '0;
    if (clearing) begin
      sq_men = 1'b1;
      sq_wen = 1'b1;
      sq_addr = clear_index;
      sq_wdata = '0;
    end else if (pair_change) begin
      sq_men = 1'b1;
      sq_addr = head_index;
    end else if (write_back) begin
      sq_men = 1'b1;
      sq_wen = 1'b1;
      sq_addr = cache_index;
      sq_wdata = {3'b000, cache.valid, cache.ssn};
      bm_wdata = cache.bitmap;
    end else if (host_serve & (sb_req_write | ~host_cached)) begin
      sq_men = 1'b1;
      sq_wen = sb_req_write;
    end
  end

  // the bitmaps are left as they are by the clear
  assign bm_men = sq_men & ~clearing;
  assign bm_wen = sq_wen;
  assign bm_addr = sq_addr;

  // ------------------------------------------------------------------
  // BlockAck words
  // ------------------------------------------------------------------

  logic [2:0]  snap_tid;
  logic [11:0] snap_ssn;
  logic [63:0] snap_bitmap;
  logic [47:0] ta;
  logic [31:0] next_word;
  logic [31:0] crc;
  logic [31:0] crc_in;
  logic [31:0] crc_next;

  always_comb begin
    ta = '0;
    for (int v = 0; v < NUM_VIF; v++) begin
      if (vif == 4'(v)) begin
        ta = cfg_bssid[v*48 +: 48];
      end
    end
  end

  always_comb begin
    case (ba_word)
      4'd0:    next_word = {response_duration, 16'h0094};
      4'd1:    next_word = ra[31:0];
      4'd2:    next_word = {ta[15:0], ra[47:32]};
      4'd3:    next_word = ta[47:16];
      4'd4:    next_word = {snap_ssn, 4'h0, 1'b0, snap_tid, 12'h004};
      4'd5:    next_word = snap_bitmap[31:0];
      4'd6:    next_word = snap_bitmap[63:32];
      default: next_word = ~crc;
    endcase
  end

  assign crc_in = (ba_word == 4'd0) ? 32'hFFFF_FFFF : crc;

  crc32_step #(.BYTES(4)) u_crc (.crc(crc_in), .data(next_word), .next(crc_next));

  // response duration, floored at 0
  logic [16:0] duration_left;

  assign duration_left = {1'b0, head[15:0]} - 17'(cfg_sifs_us) - 17'(cfg_ba_dur_us);

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (in_valid & ~(consume & ~head_from_fifo)) begin
      fifo[fifo_wr] <= in_data;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      fifo_rd <= '0;
      fifo_wr <= '0;
      fifo_count <= '0;
      load <= LOAD_IDLE;
      host <= HOST_IDLE;
      req_toggle_q <= 1'b0;
      rsp_toggle <= 1'b0;
      clearing <= 1'b1;
      clear_index <= '0;
      sb_rsp_rdata <= '0;
      sb_rsp_bitmap <= '0;
      ra <= '0;
      response_duration <= '0;
      station <= '0;
      vif <= '0;
      aggregate_seen <= 1'b0;
      cache_loaded <= 1'b0;
      cache_index <= '0;
      cache <= '0;
      cache_dirty <= 1'b0;
      nav_load <= 1'b0;
      nav_us <= '0;
      ba_rx_valid <= 1'b0;
      agg_open <= 1'b0;
      ba_rx_tid <= '0;
      ba_rx_ssn <= '0;
      ba_rx_bitmap <= '0;
      ba_word <= '0;
      ba_wr_valid <= 1'b0;
      ba_wr_data <= '0;
      crc <= '0;
      snap_tid <= '0;
      snap_ssn <= '0;
      snap_bitmap <= '0;
      ba_resp_pending <= 1'b0;
      cnt_ba_dropped <= '0;
    end else begin
      nav_load <= 1'b0;
      ba_rx_valid <= 1'b0;
      agg_open <= 1'b0;

      // agreements cleared after reset
      if (clearing) begin
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'hFF) begin
          clearing <= 1'b0;
          rsp_toggle <= sb_req_toggle;
        end
      end

      // input register
      in_valid <= rxs_valid & ~clearing;
      if (rxs_valid) begin
        in_data <= rxs_data;
      end

      // FIFO: a record that is not taken from the input register queues
      if (consume & head_from_fifo) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      if (in_valid & ~(consume & ~head_from_fifo)) begin
        fifo_wr <= fifo_wr + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, in_valid & ~(consume & ~head_from_fifo)}
                               - {2'b00, consume & head_from_fifo};

      // records
      if (idle_head) begin
        case (head_type)
          RXS_OPEN_RA_LO: begin
            ra[23:0] <= head[23:0];
            aggregate_seen <= 1'b0;
            agg_open <= 1'b1;
          end
          RXS_OPEN_RA_HI: begin
            ra[47:24] <= head[23:0];
          end
          RXS_OPEN_INFO: begin
            response_duration <= duration_left[16] ? 16'd0 : duration_left[15:0];
            station <= head[20:16];
            vif <= head[24:21];
            aggregate_seen <= 1'b0;
          end
          RXS_MPDU: begin
            if (mpdu_hit) begin
              cache <= cache_updated;
              cache_dirty <= cache_dirty | cache.valid;
              aggregate_seen <= 1'b1;
            end
          end
          RXS_END: begin
            aggregate_seen <= 1'b0;
          end
          RXS_NAV: begin
            nav_load <= 1'b1;
            nav_us <= head[15:0];
          end
          RXS_BA_INFO: begin
            ba_rx_ssn <= head[11:0];
            ba_rx_tid <= head[14:12];
          end
          RXS_BA_BM0: begin
            ba_rx_bitmap[23:0] <= head[23:0];
          end
          RXS_BA_BM1: begin
            ba_rx_bitmap[47:24] <= head[23:0];
          end
          RXS_BA_BM2: begin
            ba_rx_bitmap[63:48] <= head[15:0];
            ba_rx_valid <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // pair change: read, write back, then take the read data
      case (load)
        LOAD_IDLE: begin
          if (pair_change) begin
            load <= LOAD_WRITE_BACK;
          end
        end
        LOAD_WRITE_BACK: begin
          load <= LOAD_DATA;
        end
        default: begin
          cache <= loaded_updated;
          cache_index <= head_index;
          cache_loaded <= 1'b1;
          cache_dirty <= loaded_entry.valid;
          aggregate_seen <= 1'b1;
          load <= LOAD_IDLE;
        end
      endcase

      // host agreement requests
      req_toggle_q <= sb_req_toggle;
      case (host)
        HOST_IDLE: begin
          if (host_serve) begin
            if (sb_req_write) begin
              if (host_cached) begin
                cache <= '{valid: sb_req_wdata[12], ssn: sb_req_wdata[11:0], bitmap: 64'h0};
                cache_dirty <= 1'b0;
              end
              rsp_toggle <= req_toggle_q;
            end else if (host_cached) begin
              sb_rsp_rdata <= {cache.valid, cache.ssn};
              sb_rsp_bitmap <= cache.bitmap;
              rsp_toggle <= req_toggle_q;
            end else begin
              host <= HOST_WAIT1;
            end
          end
        end
        HOST_WAIT1: begin
          host <= HOST_WAIT2;
        end
        default: begin
          sb_rsp_rdata <= sq_rdata[12:0];
          sb_rsp_bitmap <= bm_rdata;
          rsp_toggle <= req_toggle_q;
          host <= HOST_IDLE;
        end
      endcase

      // BlockAck builder, words 1 to 8 in cycles 1 to 8. A PHY reset clears
      // the FIFO and abandons the response, so the words left are not written.
      if (ba_send) begin
        snap_tid <= cache_index[2:0];
        snap_ssn <= cache.ssn;
        snap_bitmap <= cache.bitmap;
      end
      if (ba_send | (ba_word != 4'd0)) begin
        ba_wr_valid <= 1'b1;
        ba_wr_data <= next_word;
        crc <= crc_next;
        ba_word <= ba_word + 4'd1;
      end
      if (ba_word == 4'd8 || phy_in_reset) begin
        ba_wr_valid <= 1'b0;
        ba_word <= '0;
      end

      if (ba_send) begin
        ba_resp_pending <= 1'b1;
      end else if (ba_resp_sent) begin
        ba_resp_pending <= 1'b0;
      end

      if (cnt_clear) begin
        cnt_ba_dropped <= '0;
      end else if (ba_drop & (cnt_ba_dropped != 16'hFFFF)) begin
        cnt_ba_dropped <= cnt_ba_dropped + 16'd1;
      end
    end
  end

  logic unused;
  assign unused = ^{sq_rdata[15:13], head[27:25]};

  // ------------------------------------------------------------------
  // assertions
  // ------------------------------------------------------------------

  // A BlockAck is decided in the cycle its END is registered, and its eight
  // words are written in the eight cycles after, unless a PHY reset abandons
  // the response in that time.
  logic ba_write;

  assign ba_write = ba_wr_valid & ba_wr_ready;

  // The checks are armed by the first reset, so a random start is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) checks_armed <= checks_armed | ~rst_n;

  // phy_in_reset in the last eight cycles, the most recent in bit 0
  logic [7:0] phy_reset_seen = '0;

  always_ff @(posedge clk) phy_reset_seen <= {phy_reset_seen[6:0], phy_in_reset};

  a_ba_decided_on_arrival: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ba_send |-> ~head_from_fifo);

  for (genvar k = 1; k <= 8; k++) begin : g_ba_on_time
    a_ba_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      $past(ba_send, k) |-> ba_write || phy_in_reset || |(phy_reset_seen & 8'((1 << (k - 1)) - 1)));
  end

  a_fifo_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    fifo_count <= 3'(FIFO_DEPTH));

endmodule
