// Descriptor rings of all engines, kept in two single-port SRAMs (engine e in
// memory e mod 2), with head and count per engine in flops. Enqueue always
// wins the SRAM port, and the summary walk, the payload fetch and head drops
// share the reads, each returning four cycles later with a tag that names
// its reader. Completions from rejects, BlockAck resolution and drops merge
// into one output register.
module queue_mgr
  import edca_pkg::*;
#(
  parameter int NUM_VIF = 8,
  parameter int NE = 32,
  parameter int RD = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [5:0]        desc_engine,
  input  logic [63:0]       desc_data,
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [31:0]       cpl_data,
  output logic              req_valid,
  input  logic              req_ready,
  output logic [1:0]        req_ac,
  output logic [31:0]       req_addr,
  output logic [15:0]       req_len,
  output logic              mpdu_valid,
  input  logic              mpdu_ready,
  output logic [11:0]       mpdu_len,
  output logic              mpdu_last,
  input  logic [NE-1:0]     eng_enabled,
  input  logic [NE*8-1:0]   eng_txop_limit,
  input  logic [NE-1:0]     cfg_event,
  input  logic [NE-1:0]     drop_head,
  output logic              sum_wr_valid,
  output logic [5:0]        sum_wr_engine,
  output logic              sum_wr_set,
  output summary_t          sum_wr_data,
  output logic [NE-1:0]     enq_to_empty,
  output logic [NE*5-1:0]   occupancy,
  input  logic              hold_valid,
  input  logic [5:0]        hold_engine,
  input  logic              fetch_abort,
  input  logic              fetch_start,
  input  logic [5:0]        fetch_engine,
  input  logic [4:0]        fetch_count,
  input  logic              resolve_valid,
  input  logic              resolve_timeout,
  input  logic [11:0]       resolve_ssn,
  input  logic [63:0]       resolve_bitmap,
  output logic              resolve_done,
  output logic [4:0]        resolve_acked,
  output logic [1:0]        ring_men,
  output logic [1:0]        ring_wen,
  output logic [2*8-1:0]    ring_addr,
  output logic [2*64-1:0]   ring_wdata,
  input  logic [2*64-1:0]   ring_rdata,
  output logic              clock_request
);

  localparam int RB = $clog2(RD);
  localparam int EB = $clog2(NE);
  localparam int REQ_DEPTH = 4;
  localparam logic [11:0] MPDU_MAX = 12'd4091;

  // (5484 - 40) / 4 symbols, the airtime limit for a TXOP limit of 0
  localparam logic [10:0] DEFAULT_SYMBOLS = 11'd1361;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_WALK,
    READ_FETCH,
    READ_DROP
  } read_kind_t;

  typedef enum logic [2:0] {
    W_IDLE,
    W_HEAD,
    W_HEAD_WAIT,
    W_LIMIT,
    W_READ,
    W_DIVIDE,
    W_AIRTIME,
    W_WRITE
  } walk_state_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_WAIT,
    R_CALC,
    R_ACT,
    R_DONE
  } resolve_state_t;

  typedef enum logic [1:0] {
    D_IDLE,
    D_READ,
    D_WAIT,
    D_COMPLETE
  } drop_state_t;

  function automatic logic [7:0] ring_address(input logic [5:0] engine, input logic [RB-1:0] slot);
    return 8'((32'(engine) >> 1) * RD + 32'(slot));
  endfunction

  // data bits per symbol, MCS 0 to 15
  function automatic logic [9:0] ndbps(input logic [3:0] mcs);
    logic [9:0] base;
    case (mcs[2:0])
      3'd0: base = 10'd26;
      3'd1: base = 10'd52;
      3'd2: base = 10'd78;
      3'd3: base = 10'd104;
      3'd4: base = 10'd156;
      3'd5: base = 10'd208;
      3'd6: base = 10'd234;
      default: base = 10'd260;
    endcase
    return mcs[3] ? {base[8:0], 1'b0} : base;
  endfunction

  // symbols x ndbps / 26, two shifted adds since no factor has more bits set
  function automatic logic [15:0] scale_symbols(input logic [10:0] symbols, input logic [3:0] mcs);
    logic [15:0] m;
    logic [15:0] product;
    m = 16'(symbols);
    case (mcs[2:0])
      3'd0: product = m;
      3'd1: product = m << 1;
      3'd2: product = (m << 1) + m;
      3'd3: product = m << 2;
      3'd4: product = (m << 2) + (m << 1);
      3'd5: product = m << 3;
      3'd6: product = (m << 3) + m;
      default: product = (m << 3) + (m << 1);
    endcase
    return mcs[3] ? product << 1 : product;
  endfunction

  // ------------------------------------------------------------------
  // clock gating
  // ------------------------------------------------------------------

  logic qclk;
  logic active;

  // The main gate is the unit's gate. Its enable covers the enable of every
  // gate below it, so those hang on qclk.
  clock_gate u_gate_main (.clk(clk), .en(active), .scan_en(scan_en), .gclk(qclk));

  assign clock_request = active;

  // ------------------------------------------------------------------
  // ring state
  // ------------------------------------------------------------------

  logic [RB-1:0] head  [NE];
  logic [4:0]    count [NE];
  logic [NE-1:0] pending;
  logic [NE-1:0] drop_req;
  logic [NE-1:0] clear_req;
  logic [NE-1:0] held;
  logic [NE-1:0] pending_next;
  logic [NE-1:0] drop_req_next;
  logic [NE-1:0] clear_req_next;

  for (genvar e = 0; e < NE; e++) begin : g_engine
    assign held[e] = hold_valid && hold_engine == 6'(e);
    assign occupancy[e*5 +: 5] = count[e];
  end

  // ------------------------------------------------------------------
  // enqueue stage
  // ------------------------------------------------------------------

  logic          enq_valid;
  logic [5:0]    enq_engine;
  logic [63:0]   enq_data;
  logic          enq_enabled;
  logic [4:0]    enq_count;
  logic [RB-1:0] enq_head;
  logic          enq_bad_len;
  logic          enq_reject;
  logic          enq_refused;
  logic          enq_write;
  logic          enq_done;
  logic          enq_take;
  logic [7:0]    enq_address;
  logic          enq_data_clk;

  always_comb begin
    enq_enabled = 1'b0;
    enq_count   = '0;
    enq_head    = '0;
    for (int e = 0; e < NE; e++) begin
      if (enq_engine == 6'(e)) begin
        enq_enabled = eng_enabled[e];
        enq_count   = count[e];
        enq_head    = head[e];
      end
    end
  end

  // An engine number of NE or above never matches, so it reads as disabled.
  // The delimiter's 12-bit length field must hold the length with its FCS.
  // A refusal that waits for the completion slot stays refused, even if its
  // engine is enabled or its ring drains meanwhile.
  assign enq_bad_len = (enq_data[39:28] == 12'd0) | (enq_data[39:28] > MPDU_MAX);
  assign enq_reject  = enq_valid & (enq_refused | ~enq_enabled | (enq_count == 5'(RD)) | enq_bad_len);
  assign enq_write   = enq_valid & ~enq_reject;
  assign enq_address = ring_address(enq_engine, enq_head + enq_count[RB-1:0]);
  assign desc_ready  = ~enq_valid | enq_done;
  assign enq_take    = desc_valid & desc_ready;

  clock_gate u_gate_enq_data (.clk(qclk), .en(enq_take), .scan_en(scan_en), .gclk(enq_data_clk));

  always_ff @(posedge enq_data_clk) begin
    if (enq_take) begin
      enq_engine <= desc_engine;
      enq_data   <= desc_data;
    end
  end

  // ------------------------------------------------------------------
  // completions
  // ------------------------------------------------------------------

  logic           cpl_free;
  logic           resolve_want;
  logic           drop_want;
  logic           resolve_go;
  logic           drop_go;
  logic           reject_go;
  logic           deq_valid;
  logic [5:0]     deq_engine;

  resolve_state_t resolve_state;
  drop_state_t    drop_state;
  logic           resolve_ack;
  logic           resolve_hole;
  logic [5:0]     fetch_eng;
  logic [5:0]     drop_engine;
  logic [11:0]    resolve_sn;
  logic [11:0]    drop_sn;

  assign cpl_free     = ~cpl_valid | cpl_ready;
  assign resolve_want = (resolve_state == R_ACT) & resolve_ack & ~resolve_hole;
  assign drop_want    = drop_state == D_COMPLETE;
  assign resolve_go   = cpl_free & resolve_want;
  assign drop_go      = cpl_free & drop_want & ~resolve_want;
  assign reject_go    = cpl_free & enq_reject & ~resolve_want & ~drop_want;
  assign enq_done     = enq_write | reject_go;

  // at most one dequeue per cycle, since each one takes the completion slot
  assign deq_valid  = resolve_go | drop_go;
  assign deq_engine = resolve_go ? fetch_eng : drop_engine;

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_data  <= '0;
    end else if (resolve_go) begin
      cpl_valid <= 1'b1;
      cpl_data  <= {12'b0, resolve_sn, CPL_ACKED, fetch_eng};
    end else if (drop_go) begin
      cpl_valid <= 1'b1;
      cpl_data  <= {12'b0, drop_sn, CPL_DROPPED, drop_engine};
    end else if (reject_go) begin
      cpl_valid <= 1'b1;
      cpl_data  <= {12'b0, enq_data[51:40], CPL_REJECTED, enq_engine};
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // ring SRAM port
  // ------------------------------------------------------------------

  walk_state_t   walk_state;
  logic [5:0]    walk_engine;
  logic [RB-1:0] walk_head;
  logic [4:0]    walk_count;
  logic [4:0]    walk_issue;
  logic          walk_stop;
  logic          walk_want;

  logic          fetch_busy;
  logic [RB-1:0] fetch_head;
  logic [4:0]    fetch_total;
  logic [4:0]    fetch_issue;
  logic          fetch_want;
  logic [RB-1:0] drop_head_slot;

  logic          read_go;
  read_kind_t    read_kind;
  logic          read_mem;
  logic [7:0]    read_address;
  logic [1:0]    enq_blocks;

  read_kind_t    tag_kind [3];
  logic          tag_mem  [3];
  read_kind_t    a_kind;
  logic [63:0]   a_desc;
  logic          a_clk;

  logic          wdata_clk;

  // Whether an enqueue writes is known late in its cycle, so its first cycle
  // blocks the reads of its memory. A refusal that then waits for the
  // completion slot blocks them no longer, so a stalled completion port holds
  // only the descriptor port.
  assign enq_blocks[0] = enq_valid & ~enq_refused & ~enq_engine[0];
  assign enq_blocks[1] = enq_valid & ~enq_refused & enq_engine[0];

  // The reads after the head go out while the limit is worked out, and none
  // returns before W_READ. A walk of a full ring then takes 46 cycles, so one
  // that enqueues hold up still fits the interface's 50.
  assign walk_want = (walk_state == W_HEAD) |
                     (((walk_state == W_LIMIT) | (walk_state == W_READ)) & ~walk_stop & (walk_issue < walk_count));

  // read priority fetch, drop, walk
  always_comb begin
    read_go      = 1'b0;
    read_kind    = READ_NONE;
    read_mem     = 1'b0;
    read_address = '0;
    if (fetch_want && !enq_blocks[fetch_eng[0]]) begin
      read_go      = 1'b1;
      read_kind    = READ_FETCH;
      read_mem     = fetch_eng[0];
      read_address = ring_address(fetch_eng, fetch_head + fetch_issue[RB-1:0]);
    end else if (drop_state == D_READ && !enq_blocks[drop_engine[0]]) begin
      read_go      = 1'b1;
      read_kind    = READ_DROP;
      read_mem     = drop_engine[0];
      read_address = ring_address(drop_engine, drop_head_slot);
    end else if (walk_want && !enq_blocks[walk_engine[0]]) begin
      read_go      = 1'b1;
      read_kind    = READ_WALK;
      read_mem     = walk_engine[0];
      read_address = ring_address(walk_engine, walk_head + walk_issue[RB-1:0]);
    end
  end

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      ring_men  <= '0;
      ring_wen  <= '0;
      ring_addr <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        logic write_here;
        logic read_here;
        write_here = enq_write && enq_engine[0] == 1'(m);
        read_here  = read_go && read_mem == 1'(m);
        ring_men[m] <= write_here | read_here;
        ring_wen[m] <= write_here;
        if (write_here) begin
          ring_addr[m*8 +: 8] <= enq_address;
        end else if (read_here) begin
          ring_addr[m*8 +: 8] <= read_address;
        end
      end
    end
  end

  clock_gate u_gate_wdata (.clk(qclk), .en(enq_write), .scan_en(scan_en), .gclk(wdata_clk));

  // Write each memory's slice at a constant offset. Synthesis turns a
  // computed offset into a wide shifted select that the netlist simulation
  // reads as zero.
  always_ff @(posedge wdata_clk) begin
    for (int m = 0; m < 2; m++) begin
      if (enq_write && enq_engine[0] == 1'(m)) begin
        ring_wdata[m*64 +: 64] <= enq_data;
      end
    end
  end

  // read tags, killed for fetch on abort
  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        tag_kind[i] <= READ_NONE;
        tag_mem[i]  <= 1'b0;
      end
      a_kind <= READ_NONE;
    end else begin
      tag_kind[0] <= (fetch_abort && read_kind == READ_FETCH) ? READ_NONE : read_kind;
      tag_mem[0]  <= read_mem;
      for (int i = 1; i < 3; i++) begin
        tag_kind[i] <= (fetch_abort && tag_kind[i-1] == READ_FETCH) ? READ_NONE : tag_kind[i-1];
        tag_mem[i]  <= tag_mem[i-1];
      end
      a_kind <= (fetch_abort && tag_kind[2] == READ_FETCH) ? READ_NONE : tag_kind[2];
    end
  end

  clock_gate u_gate_a (.clk(qclk), .en(tag_kind[2] != READ_NONE), .scan_en(scan_en), .gclk(a_clk));

  always_ff @(posedge a_clk) begin
    a_desc <= ring_rdata[tag_mem[2]*64 +: 64];
  end

  // ------------------------------------------------------------------
  // summary walk
  // ------------------------------------------------------------------

  logic [NE-1:0] walk_cand;
  logic          pick_valid;
  logic [5:0]    pick;
  logic [5:0]    pick_lowest;
  logic [5:0]    pick_next;
  logic          pick_next_valid;
  logic [5:0]    rr_last;
  logic          urgent_valid;
  logic [5:0]    urgent_engine;
  logic          walk_start;
  logic [4:0]    pick_count;
  logic [RB-1:0] pick_head;
  logic [7:0]    pick_limit;

  logic          walk_cancel;
  logic [7:0]    walk_limit;
  logic [10:0]   walk_symbols;
  logic          walk_symbols_ok;
  logic [4:0]    walk_station;
  logic [2:0]    walk_tid;
  logic [3:0]    walk_mcs;
  logic [14:0]   walk_words;
  logic [4:0]    walk_taken;
  logic [4:0]    walk_returned;
  logic [1:0]    walk_step;
  logic [15:0]   walk_scaled;
  logic [20:0]   walk_product;
  logic [13:0]   walk_limit_words;
  logic [10:0]   div_rem;
  logic [14:0]   div_x;
  logic [14:0]   div_q;
  logic [3:0]    div_step;
  logic [11:0]   div_trial;
  logic [12:0]   walk_airtime;
  logic          walk_go;
  logic          walk_write_ok;
  logic          clear_go;
  logic [5:0]    clear_pick;
  logic          last_walk_valid;
  logic [5:0]    last_walk_engine;

  // stage B of walk reads
  logic          b_valid;
  logic [4:0]    b_station;
  logic [2:0]    b_tid;
  logic [3:0]    b_mcs;
  logic [10:0]   b_words;
  logic [14:0]   words_next;
  logic          b_fits;

  // A head drop is owed from drop_head until drop_go has taken the completion
  // slot, and its MPDU is still the ring's head meanwhile. The ring is not
  // walked in that time and a walk that ends in it is discarded, so the
  // engine, which cleared its summary at the drop, is not granted until the
  // drop has completed.
  logic [NE-1:0] drop_owed;

  for (genvar e = 0; e < NE; e++) begin : g_owed
    assign drop_owed[e] = drop_head[e] | drop_req[e] | ((drop_state != D_IDLE) && drop_engine == 6'(e));
  end

  assign walk_cand = pending & ~held & ~cfg_event & ~drop_owed;

  always_comb begin
    pick_lowest     = '0;
    pick_next       = '0;
    pick_next_valid = 1'b0;
    for (int e = NE - 1; e >= 0; e--) begin
      if (walk_cand[e]) begin
        pick_lowest = 6'(e);
        if (6'(e) > rr_last) begin
          pick_next       = 6'(e);
          pick_next_valid = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pick_valid = |walk_cand;
    pick       = pick_next_valid ? pick_next : pick_lowest;
    if (urgent_valid) begin
      for (int e = 0; e < NE; e++) begin
        if (urgent_engine == 6'(e) && walk_cand[e]) begin
          pick = urgent_engine;
        end
      end
    end
  end

  always_comb begin
    pick_count = '0;
    pick_head  = '0;
    pick_limit = '0;
    for (int e = 0; e < NE; e++) begin
      if (pick == 6'(e)) begin
        pick_count = count[e];
        pick_head  = head[e];
        pick_limit = eng_txop_limit[e*8 +: 8];
      end
    end
  end

  assign walk_start = (walk_state == W_IDLE) & pick_valid;

  // subframe words: delimiter, MPDU and FCS, padded to a word
  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_kind == READ_WALK;
    end
  end

  always_ff @(posedge qclk) begin
    if (a_kind == READ_WALK) begin
      b_station <= a_desc[59:55];
      b_tid     <= a_desc[54:52];
      b_mcs     <= a_desc[63:60];
      b_words   <= 11'((13'(a_desc[39:28]) + 13'd11) >> 2);
    end
  end

  assign words_next = walk_words + 15'(b_words);
  assign b_fits     = b_station == walk_station && b_tid == walk_tid && b_mcs == walk_mcs &&
                      words_next <= 15'(walk_limit_words);

  assign div_trial = {div_rem, div_x[14]};

  // The walk result waits for a summary clear in the same cycle, and is
  // dropped if the ring or configuration changed under it or a head drop is
  // owed.
  assign walk_write_ok = ~walk_cancel & ~cfg_event[walk_engine[EB-1:0]] & ~held[walk_engine[EB-1:0]] &
                         ~drop_owed[walk_engine[EB-1:0]] & ~(deq_valid & (deq_engine == walk_engine));
  assign walk_go       = (walk_state == W_WRITE) & ~clear_go & walk_write_ok;

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state       <= W_IDLE;
      walk_engine      <= '0;
      walk_head        <= '0;
      walk_count       <= '0;
      walk_issue       <= '0;
      walk_returned    <= '0;
      walk_stop        <= 1'b0;
      walk_cancel      <= 1'b0;
      walk_limit       <= '0;
      walk_symbols     <= '0;
      walk_symbols_ok  <= 1'b0;
      walk_station     <= '0;
      walk_tid         <= '0;
      walk_mcs         <= '0;
      walk_words       <= '0;
      walk_taken       <= '0;
      walk_step        <= '0;
      walk_scaled      <= '0;
      walk_product     <= '0;
      walk_limit_words <= '0;
      walk_airtime     <= '0;
      div_rem          <= '0;
      div_x            <= '0;
      div_q            <= '0;
      div_step         <= '0;
      rr_last          <= '0;
      last_walk_valid  <= 1'b0;
      last_walk_engine <= '0;
    end else begin
      last_walk_valid  <= walk_go;
      last_walk_engine <= walk_engine;

      if (walk_state != W_IDLE) begin
        if (cfg_event[walk_engine[EB-1:0]] || (deq_valid && deq_engine == walk_engine)) begin
          walk_cancel <= 1'b1;
        end
      end

      if (read_go && read_kind == READ_WALK) begin
        walk_issue <= walk_issue + 1'b1;
      end

      case (walk_state)
        W_IDLE: begin
          if (walk_start) begin
            walk_engine   <= pick;
            walk_head     <= pick_head;
            walk_count    <= pick_count;
            walk_issue    <= '0;
            walk_returned <= '0;
            walk_taken    <= '0;
            walk_words    <= '0;
            walk_stop     <= 1'b0;
            walk_cancel   <= deq_valid && deq_engine == pick;
            rr_last       <= pick;
            walk_limit    <= pick_limit;
            walk_state    <= (pick_count == 5'd0) ? W_WRITE : W_HEAD;
          end
        end

        // symbols that fit the TXOP limit after the 40 us preamble
        W_HEAD: begin
          if (walk_limit == 8'd0) begin
            walk_symbols    <= DEFAULT_SYMBOLS;
            walk_symbols_ok <= 1'b1;
          end else begin
            walk_symbols    <= 11'({walk_limit, 3'b000} - 11'd10);
            walk_symbols_ok <= walk_limit >= 8'd2;
          end
          if (read_go && read_kind == READ_WALK) begin
            walk_state <= W_HEAD_WAIT;
          end
        end

        W_HEAD_WAIT: begin
          if (b_valid) begin
            walk_station  <= b_station;
            walk_tid      <= b_tid;
            walk_mcs      <= b_mcs;
            walk_words    <= 15'(b_words);
            walk_taken    <= 5'd1;
            walk_returned <= 5'd1;
            walk_step     <= '0;
            walk_state    <= W_LIMIT;
          end
        end

        // largest PSDU in words whose airtime fits the TXOP limit
        W_LIMIT: begin
          walk_step <= walk_step + 1'b1;
          case (walk_step)
            2'd0: walk_scaled <= scale_symbols(walk_symbols, walk_mcs);
            2'd1: walk_product <= 21'({walk_scaled, 4'b0000}) + 21'({walk_scaled, 3'b000});
            2'd2: walk_product <= walk_product + 21'({walk_scaled, 1'b0});
            default: begin
              if (!walk_symbols_ok || walk_product < 21'd22) begin
                walk_limit_words <= '0;
              end else if (((walk_product - 21'd22) >> 5) > 21'd16383) begin
                walk_limit_words <= 14'd16383;
              end else begin
                walk_limit_words <= 14'((walk_product - 21'd22) >> 5);
              end
              div_step   <= '0;
              walk_state <= (walk_count == 5'd1) ? W_DIVIDE : W_READ;
            end
          endcase
        end

        W_READ: begin
          if (b_valid) begin
            walk_returned <= walk_returned + 1'b1;
            if (!walk_stop) begin
              if (b_fits) begin
                walk_words <= words_next;
                walk_taken <= walk_taken + 1'b1;
              end else begin
                walk_stop <= 1'b1;
              end
            end
          end else if ((walk_stop || walk_issue == walk_count) && walk_returned == walk_issue) begin
            walk_state <= W_DIVIDE;
          end
        end

        // (32 x words + 22) / ndbps, restoring, 15 quotient bits
        W_DIVIDE: begin
          div_step <= div_step + 1'b1;
          if (div_step == 4'd0) begin
            div_rem <= {6'b0, walk_words[14:10]};
            div_x   <= {walk_words[9:0], 5'd22};
            div_q   <= '0;
          end else begin
            div_x <= {div_x[13:0], 1'b0};
            if (div_trial >= {2'b00, ndbps(walk_mcs)}) begin
              div_rem <= 11'(div_trial - {2'b00, ndbps(walk_mcs)});
              div_q   <= {div_q[13:0], 1'b1};
            end else begin
              div_rem <= div_trial[10:0];
              div_q   <= {div_q[13:0], 1'b0};
            end
            if (div_step == 4'd15) begin
              walk_state <= W_AIRTIME;
            end
          end
        end

        W_AIRTIME: begin
          walk_airtime <= 13'(13'd40 + {13'(div_q) + 13'(div_rem != 11'd0), 2'b00});
          walk_state   <= W_WRITE;
        end

        W_WRITE: begin
          if (!clear_go || !walk_write_ok) begin
            walk_state <= W_IDLE;
          end
        end

        default: walk_state <= W_IDLE;
      endcase
    end
  end

  // summary write or clear, combinational so a late cfg_event can stop it
  always_comb begin
    sum_wr_valid         = clear_go | walk_go;
    sum_wr_engine        = clear_go ? clear_pick : walk_engine;
    sum_wr_set           = ~clear_go & (walk_taken != 5'd0);
    sum_wr_data.station  = walk_station;
    sum_wr_data.tid      = walk_tid;
    sum_wr_data.mcs      = walk_mcs;
    sum_wr_data.count    = walk_taken;
    sum_wr_data.length   = {walk_words[13:0], 2'b00};
    sum_wr_data.airtime  = walk_airtime;
  end

  // summary clears after a dequeue, for engines that are not held
  logic [NE-1:0] clear_cand;

  assign clear_cand = clear_req & ~held;
  assign clear_go   = |clear_cand;

  always_comb begin
    clear_pick = '0;
    for (int e = NE - 1; e >= 0; e--) begin
      if (clear_cand[e]) begin
        clear_pick = 6'(e);
      end
    end
  end

  // ------------------------------------------------------------------
  // fetch
  // ------------------------------------------------------------------

  logic [2:0]           fetch_in_flight;
  logic [4:0]           fetch_returned;
  logic                 fetch_accept;
  logic                 fetch_return;
  logic [4:0]           fetch_avail;
  logic [$clog2(REQ_DEPTH):0] req_count;
  logic [RB:0]          list_count;
  logic [11:0]          sn_list [RD];
  logic                 sn_clk;
  logic [4:0]           start_count;
  logic [RB-1:0]        start_head;

  always_comb begin
    start_count = '0;
    start_head  = '0;
    for (int e = 0; e < NE; e++) begin
      if (fetch_engine == 6'(e)) begin
        start_count = count[e];
        start_head  = head[e];
      end
    end
  end

  assign fetch_accept = fetch_start & ~fetch_busy & ~fetch_abort;
  assign fetch_return = a_kind == READ_FETCH;
  assign fetch_want   = fetch_busy & (fetch_issue < fetch_total) &
                        (5'(req_count) + 5'(fetch_in_flight) < 5'(REQ_DEPTH)) &
                        (5'(list_count) + 5'(fetch_in_flight) < 5'(RD));
  assign fetch_avail  = (fetch_count < start_count) ? fetch_count : start_count;

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy      <= 1'b0;
      fetch_eng       <= '0;
      fetch_head      <= '0;
      fetch_total     <= '0;
      fetch_issue     <= '0;
      fetch_returned  <= '0;
      fetch_in_flight <= '0;
    end else if (fetch_abort) begin
      fetch_busy      <= 1'b0;
      fetch_in_flight <= '0;
    end else begin
      fetch_in_flight <= fetch_in_flight + 3'(read_go && read_kind == READ_FETCH) - 3'(fetch_return);
      if (fetch_accept) begin
        fetch_busy     <= fetch_avail != 5'd0;
        fetch_eng      <= fetch_engine;
        fetch_head     <= start_head;
        fetch_total    <= fetch_avail;
        fetch_issue    <= '0;
        fetch_returned <= '0;
      end else begin
        if (read_go && read_kind == READ_FETCH) begin
          fetch_issue <= fetch_issue + 1'b1;
        end
        if (fetch_return) begin
          fetch_returned <= fetch_returned + 1'b1;
          if (fetch_returned + 1'b1 == fetch_total) begin
            fetch_busy <= 1'b0;
          end
        end
      end
    end
  end

  clock_gate u_gate_sn (.clk(qclk), .en(fetch_return), .scan_en(scan_en), .gclk(sn_clk));

  always_ff @(posedge sn_clk) begin
    if (fetch_return) begin
      sn_list[fetch_returned[RB-1:0]] <= a_desc[51:40];
    end
  end

  sync_fifo #(.WIDTH(50), .DEPTH(REQ_DEPTH)) u_req_fifo (
    .clk       (qclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (fetch_abort),
    .push      (fetch_return),
    .push_data ({fetch_eng[1:0], a_desc[27:0], 4'b0000, 4'b0000, a_desc[39:28]}),
    .pop       (req_ready),
    .valid     (req_valid),
    .data      ({req_ac, req_addr, req_len}),
    .count     (req_count)
  );

  sync_fifo #(.WIDTH(13), .DEPTH(RD)) u_list_fifo (
    .clk       (qclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (fetch_abort),
    .push      (fetch_return),
    .push_data ({a_desc[39:28], fetch_returned + 1'b1 == fetch_total}),
    .pop       (mpdu_ready),
    .valid     (mpdu_valid),
    .data      ({mpdu_len, mpdu_last}),
    .count     (list_count)
  );

  // ------------------------------------------------------------------
  // BlockAck resolution
  // ------------------------------------------------------------------

  logic [11:0] resolve_ssn_reg;
  logic [63:0] resolve_bitmap_reg;
  logic        resolve_timeout_reg;
  logic [4:0]  resolve_index;
  logic [4:0]  resolve_count;
  logic [11:0] resolve_offset;
  logic        resolve_clk;
  logic        resolve_capture;

  assign resolve_capture = (resolve_state == R_IDLE) & resolve_valid;
  assign resolve_ack     = (resolve_offset[11:6] == 6'd0) & resolve_bitmap_reg[resolve_offset[5:0]];

  clock_gate u_gate_resolve (.clk(qclk), .en(resolve_capture), .scan_en(scan_en), .gclk(resolve_clk));

  always_ff @(posedge resolve_clk) begin
    if (resolve_capture) begin
      resolve_ssn_reg    <= resolve_ssn;
      resolve_bitmap_reg <= resolve_bitmap;
    end
  end

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_state       <= R_IDLE;
      resolve_timeout_reg <= 1'b0;
      resolve_index       <= '0;
      resolve_count       <= '0;
      resolve_hole        <= 1'b0;
      resolve_offset      <= '0;
      resolve_sn          <= '0;
      resolve_done        <= 1'b0;
      resolve_acked       <= '0;
    end else begin
      resolve_done <= resolve_state == R_DONE;
      if (resolve_state == R_DONE) begin
        resolve_acked <= resolve_count;
      end
      case (resolve_state)
        R_IDLE: begin
          if (resolve_valid) begin
            resolve_timeout_reg <= resolve_timeout;
            resolve_index       <= '0;
            resolve_count       <= '0;
            resolve_hole        <= 1'b0;
            resolve_state       <= R_WAIT;
          end
        end

        R_WAIT: begin
          if (resolve_timeout_reg) begin
            resolve_state <= R_DONE;
          end else if (!fetch_busy) begin
            resolve_state <= R_CALC;
          end
        end

        R_CALC: begin
          if (resolve_index >= fetch_total) begin
            resolve_state <= R_DONE;
          end else begin
            resolve_sn     <= sn_list[resolve_index[RB-1:0]];
            resolve_offset <= sn_list[resolve_index[RB-1:0]] - resolve_ssn_reg;
            resolve_state  <= R_ACT;
          end
        end

        // Only the acknowledged run at the head completes. The MPDUs after
        // the first gap stay in the ring, but their bits still count, since
        // any acknowledged MPDU makes the PPDU a success.
        R_ACT: begin
          if (!resolve_want) begin
            resolve_hole  <= 1'b1;
            resolve_count <= resolve_count + 5'(resolve_ack);
            resolve_index <= resolve_index + 1'b1;
            resolve_state <= R_CALC;
          end else if (resolve_go) begin
            resolve_count <= resolve_count + 1'b1;
            resolve_index <= resolve_index + 1'b1;
            resolve_state <= R_CALC;
          end
        end

        default: resolve_state <= R_IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // head drops
  // ------------------------------------------------------------------

  logic [NE-1:0] drop_cand;
  logic [5:0]    drop_pick;
  logic [4:0]    drop_pick_count;
  logic [RB-1:0] drop_pick_head;
  logic          drop_start;

  assign drop_cand  = drop_req & ~held;
  assign drop_start = (drop_state == D_IDLE) & (|drop_cand) & ~fetch_busy & (resolve_state == R_IDLE);

  always_comb begin
    drop_pick       = '0;
    drop_pick_count = '0;
    drop_pick_head  = '0;
    for (int e = NE - 1; e >= 0; e--) begin
      if (drop_cand[e]) begin
        drop_pick = 6'(e);
      end
    end
    for (int e = 0; e < NE; e++) begin
      if (drop_pick == 6'(e)) begin
        drop_pick_count = count[e];
        drop_pick_head  = head[e];
      end
    end
  end

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      drop_state     <= D_IDLE;
      drop_engine    <= '0;
      drop_head_slot <= '0;
      drop_sn        <= '0;
    end else begin
      case (drop_state)
        D_IDLE: begin
          if (drop_start && drop_pick_count != 5'd0) begin
            drop_engine    <= drop_pick;
            drop_head_slot <= drop_pick_head;
            drop_state     <= D_READ;
          end
        end

        D_READ: begin
          if (read_go && read_kind == READ_DROP) begin
            drop_state <= D_WAIT;
          end
        end

        D_WAIT: begin
          if (a_kind == READ_DROP) begin
            drop_sn    <= a_desc[51:40];
            drop_state <= D_COMPLETE;
          end
        end

        default: begin
          if (drop_go) begin
            drop_state <= D_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // per-engine state
  // ------------------------------------------------------------------

  always_comb begin
    pending_next   = pending | cfg_event;
    drop_req_next  = drop_req;
    clear_req_next = clear_req;

    if (walk_start) begin
      pending_next[pick[EB-1:0]] = 1'b0;
    end
    if (enq_write) begin
      pending_next[enq_engine[EB-1:0]] = 1'b1;
    end
    if (deq_valid) begin
      pending_next[deq_engine[EB-1:0]]   = 1'b1;
      clear_req_next[deq_engine[EB-1:0]] = 1'b1;
    end
    if (walk_state == W_WRITE && !clear_go && !walk_write_ok &&
        (held[walk_engine[EB-1:0]] || drop_owed[walk_engine[EB-1:0]])) begin
      pending_next[walk_engine[EB-1:0]] = 1'b1;
    end
    if (last_walk_valid && held[last_walk_engine[EB-1:0]]) begin
      pending_next[last_walk_engine[EB-1:0]] = 1'b1;
    end
    if (resolve_state == R_DONE) begin
      pending_next[fetch_eng[EB-1:0]] = 1'b1;
    end

    if (clear_go) begin
      clear_req_next[clear_pick[EB-1:0]] = 1'b0;
    end
    if (walk_go) begin
      clear_req_next[walk_engine[EB-1:0]] = 1'b0;
    end

    if (drop_start) begin
      drop_req_next[drop_pick[EB-1:0]] = 1'b0;
    end
    drop_req_next = drop_req_next | drop_head;
  end

  always_ff @(posedge qclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < NE; e++) begin
        head[e]  <= '0;
        count[e] <= '0;
      end
      pending       <= '0;
      drop_req      <= '0;
      clear_req     <= '0;
      enq_valid     <= 1'b0;
      enq_refused   <= 1'b0;
      enq_to_empty  <= '0;
      urgent_valid  <= 1'b0;
      urgent_engine <= '0;
    end else begin
      for (int e = 0; e < NE; e++) begin
        logic inc;
        logic dec;
        inc = enq_write && enq_engine == 6'(e);
        dec = deq_valid && deq_engine == 6'(e);
        count[e] <= count[e] + 5'(inc) - 5'(dec);
        if (dec) begin
          head[e] <= head[e] + 1'b1;
        end
        enq_to_empty[e] <= inc && count[e] == 5'd0;
      end

      pending   <= pending_next;
      drop_req  <= drop_req_next;
      clear_req <= clear_req_next;

      if (enq_take) begin
        enq_valid <= 1'b1;
      end else if (enq_done) begin
        enq_valid <= 1'b0;
      end
      enq_refused <= enq_reject & ~reject_go;

      // the engine just resolved is walked first
      if (resolve_state == R_DONE) begin
        urgent_valid  <= 1'b1;
        urgent_engine <= fetch_eng;
      end else if (walk_start && pick == urgent_engine) begin
        urgent_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // clock enable of the unit
  // ------------------------------------------------------------------

  assign active = desc_valid | enq_valid | cpl_valid | (|pending) | (|drop_req) | (|clear_req) |
                  (|cfg_event) | (|drop_head) | (|enq_to_empty) |
                  (walk_state != W_IDLE) | fetch_busy | fetch_start | req_valid | mpdu_valid |
                  (fetch_in_flight != 3'd0) | (resolve_state != R_IDLE) | resolve_valid | resolve_done |
                  (drop_state != D_IDLE) | (ring_men != 2'b00) | (a_kind != READ_NONE) | b_valid |
                  (tag_kind[0] != READ_NONE) | (tag_kind[1] != READ_NONE) | (tag_kind[2] != READ_NONE) |
                  last_walk_valid | urgent_valid | ~rst_n;

  // ------------------------------------------------------------------
  // checks
  // ------------------------------------------------------------------

  // The checks are armed by the first reset, so a random start is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) checks_armed <= checks_armed | ~rst_n;

  for (genvar e = 0; e < NE; e++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) count[e] <= 5'(RD))
      else $error("ring %0d holds more than its depth", e);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) NE == 4 * NUM_VIF)
    else $error("engine count does not match the VIF count");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(read_go && enq_write && read_mem == enq_engine[0]))
    else $error("ring read and enqueue write on one memory");

  logic unused;
  assign unused = ^{a_desc[63:52], div_q[14], last_walk_engine};

endmodule
