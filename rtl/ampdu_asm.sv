// A-MPDU assembler. After start, a front stage turns each MPDU list entry
// into its delimiter and the entry's payload words from the access category's
// buffer. The output stage advances the CRC-32, merges the FCS in after the
// last payload byte and adds the word that carries its remainder, one word per
// cycle into the PHY FIFO. On drain the list and payload are still consumed up
// to the last entry without writing, and on flush everything stops at once.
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
  output logic         done,
  output logic         clock_request
);

  typedef enum logic [1:0] {
    F_HEAD,
    F_BODY,
    F_END
  } front_t;

  // delimiter CRC-8, already inverted and bit-reversed
  function automatic logic [7:0] delimiter_crc_serial(input logic [15:0] bits);
    logic [7:0] value;
    logic       feedback;
    logic [7:0] result;
    value = 8'hFF;
    for (int k = 0; k < 16; k++) begin
      feedback = value[7] ^ bits[k];
      value    = {value[6:0], 1'b0};
      if (feedback) begin
        value = value ^ 8'h07;
      end
    end
    for (int i = 0; i < 8; i++) begin
      result[i] = ~value[7 - i];
    end
    return result;
  endfunction

  // affine form of the same function, one XOR tree per bit
  function automatic logic [7:0][15:0] delimiter_masks();
    logic [7:0][15:0] masks;
    logic [7:0]       base;
    logic [7:0]       column;
    base = delimiter_crc_serial('0);
    for (int k = 0; k < 16; k++) begin
      column = delimiter_crc_serial(16'(1) << k) ^ base;
      for (int i = 0; i < 8; i++) begin
        masks[i][k] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][15:0] DELIM_MASK = delimiter_masks();
  localparam logic [7:0]       DELIM_BASE = delimiter_crc_serial('0);

  // ------------------------------------------------------------------
  // clock gate
  // ------------------------------------------------------------------

  logic gclk;
  logic run;
  logic gate_en;

  assign gate_en = run | done | start | ~rst_n;

  clock_gate u_gate (.clk(clk), .en(gate_en), .scan_en(scan_en), .gclk(gclk));

  assign clock_request = gate_en;

  // ------------------------------------------------------------------
  // state
  // ------------------------------------------------------------------

  front_t      front;
  logic        draining;
  logic [1:0]  active_ac;

  logic        entry_valid;
  logic [11:0] entry_len;
  logic        entry_last;
  logic        list_closed;

  logic [10:0] words_left;
  logic [1:0]  mpdu_tail;
  logic        mpdu_final;

  logic        s1_valid;
  logic        s1_delim;
  logic [31:0] s1_data;
  logic        s1_final;
  logic [1:0]  s1_tail;
  logic        s1_end;

  logic [31:0] crc;
  logic        fcs_pending;
  logic [31:0] fcs_rest;
  logic        fcs_end;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_end;

  // ------------------------------------------------------------------
  // list entries
  // ------------------------------------------------------------------

  logic        take_entry;
  logic [11:0] delim_length;
  logic [15:0] delim_low;
  logic [7:0]  delim_crc;
  logic [31:0] delim_word;

  assign mpdu_ready = run & ~flush & ~entry_valid & ~list_closed;
  assign take_entry = mpdu_valid & mpdu_ready;

  assign delim_length = entry_len + 12'd4;
  assign delim_low    = {delim_length, 4'b0000};

  for (genvar i = 0; i < 8; i++) begin : g_delim_crc
    assign delim_crc[i] = ^(DELIM_MASK[i] & delim_low) ^ DELIM_BASE[i];
  end

  assign delim_word = {8'h4E, delim_crc, delim_low};

  // ------------------------------------------------------------------
  // front stage handshakes
  // ------------------------------------------------------------------

  logic        out_free;
  logic        out_take;
  logic        s1_advance;
  logic        s1_accept;
  logic        head_load;
  logic        pop;
  logic        pop_final;
  logic [31:0] pl_word;

  assign out_take   = out_valid & fifo_wr_ready & ~drain & ~flush;
  assign out_free   = ~out_valid | out_take;
  assign s1_advance = s1_valid & (draining | (out_free & ~fcs_pending));
  assign s1_accept  = ~s1_valid | s1_advance;

  assign head_load  = run & ~flush & (front == F_HEAD) & entry_valid & s1_accept;
  assign pop        = run & ~flush & (front == F_BODY) & pl_valid[active_ac] & s1_accept;
  assign pop_final  = words_left == 11'd1;
  assign pl_word    = pl_data[active_ac*32 +: 32];

  for (genvar i = 0; i < 4; i++) begin : g_pop
    assign pl_pop[i] = pop & (active_ac == 2'(i));
  end

  // ------------------------------------------------------------------
  // CRC and FCS merge
  // ------------------------------------------------------------------

  logic [31:0] crc_word;
  logic [31:0] crc_one;
  logic [31:0] crc_two;
  logic [31:0] crc_three;
  logic [31:0] fcs;
  logic [31:0] merged_low;
  logic [31:0] merged_high;

  crc32_step #(.BYTES(4)) u_crc_word  (.crc(crc), .data(s1_data),        .next(crc_word));
  crc32_step #(.BYTES(1)) u_crc_one   (.crc(crc), .data(s1_data[7:0]),   .next(crc_one));
  crc32_step #(.BYTES(2)) u_crc_two   (.crc(crc), .data(s1_data[15:0]),  .next(crc_two));
  crc32_step #(.BYTES(3)) u_crc_three (.crc(crc), .data(s1_data[23:0]),  .next(crc_three));

  always_comb begin
    case (s1_tail)
      2'd1:    fcs = ~crc_one;
      2'd2:    fcs = ~crc_two;
      2'd3:    fcs = ~crc_three;
      default: fcs = ~crc_word;
    endcase
  end

  // bytes past the MPDU length in the last word are replaced by the FCS
  always_comb begin
    case (s1_tail)
      2'd1: begin
        merged_low  = {fcs[23:0], s1_data[7:0]};
        merged_high = {24'b0, fcs[31:24]};
      end
      2'd2: begin
        merged_low  = {fcs[15:0], s1_data[15:0]};
        merged_high = {16'b0, fcs[31:16]};
      end
      2'd3: begin
        merged_low  = {fcs[7:0], s1_data[23:0]};
        merged_high = {8'b0, fcs[31:8]};
      end
      default: begin
        merged_low  = s1_data;
        merged_high = fcs;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // sequencing
  // ------------------------------------------------------------------

  logic finish_write;
  logic finish_drain;

  assign finish_write = out_take & out_end;
  assign finish_drain = draining & (front == F_END);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      done        <= 1'b0;
      draining    <= 1'b0;
      active_ac   <= '0;
      front       <= F_HEAD;
      entry_valid <= 1'b0;
      entry_len   <= '0;
      entry_last  <= 1'b0;
      list_closed <= 1'b0;
      words_left  <= '0;
      mpdu_tail   <= '0;
      mpdu_final  <= 1'b0;
      s1_valid    <= 1'b0;
      s1_delim    <= 1'b0;
      s1_final    <= 1'b0;
      s1_tail     <= '0;
      s1_end      <= 1'b0;
      crc         <= '1;
      fcs_pending <= 1'b0;
      fcs_end     <= 1'b0;
      out_valid   <= 1'b0;
      out_end     <= 1'b0;
    end else begin
      done <= 1'b0;

      if (flush || start) begin
        run         <= start & ~flush;
        draining    <= 1'b0;
        active_ac   <= ac;
        front       <= F_HEAD;
        entry_valid <= 1'b0;
        list_closed <= 1'b0;
        s1_valid    <= 1'b0;
        fcs_pending <= 1'b0;
        out_valid   <= 1'b0;
      end else if (run) begin
        if (drain) begin
          draining <= 1'b1;
        end

        // entry prefetch
        if (take_entry) begin
          entry_valid <= 1'b1;
          entry_len   <= mpdu_len;
          entry_last  <= mpdu_last;
          list_closed <= mpdu_last;
        end else if (head_load) begin
          entry_valid <= 1'b0;
        end

        // front stage
        if (head_load) begin
          words_left <= 11'(entry_len[11:2]) + 11'(entry_len[1:0] != 2'b00);
          mpdu_tail  <= entry_len[1:0];
          mpdu_final <= entry_last;
          front      <= F_BODY;
        end else if (pop) begin
          words_left <= words_left - 1'b1;
          if (pop_final) begin
            front <= mpdu_final ? F_END : F_HEAD;
          end
        end

        if (head_load) begin
          s1_valid <= 1'b1;
          s1_delim <= 1'b1;
          s1_final <= 1'b0;
          s1_end   <= 1'b0;
        end else if (pop) begin
          s1_valid <= 1'b1;
          s1_delim <= 1'b0;
          s1_final <= pop_final;
          s1_tail  <= mpdu_tail;
          s1_end   <= pop_final & mpdu_final;
        end else if (s1_advance) begin
          s1_valid <= 1'b0;
        end

        // output stage
        if (draining || drain) begin
          out_valid   <= 1'b0;
          fcs_pending <= 1'b0;
        end else if (out_free) begin
          if (fcs_pending) begin
            out_valid   <= 1'b1;
            out_end     <= fcs_end;
            fcs_pending <= 1'b0;
          end else if (s1_valid) begin
            out_valid <= 1'b1;
            out_end   <= 1'b0;
            if (s1_delim) begin
              crc <= '1;
            end else if (s1_final) begin
              fcs_pending <= 1'b1;
              fcs_end     <= s1_end;
            end else begin
              crc <= crc_word;
            end
          end else begin
            out_valid <= 1'b0;
          end
        end

        // end of the PPDU
        if (finish_write) begin
          run  <= 1'b0;
          done <= 1'b1;
        end else if (finish_drain) begin
          run      <= 1'b0;
          draining <= 1'b0;
        end
      end
    end
  end

  // data registers
  always_ff @(posedge gclk) begin
    if (head_load) begin
      s1_data <= delim_word;
    end else if (pop) begin
      s1_data <= pl_word;
    end

    if (out_free && !draining) begin
      if (fcs_pending) begin
        out_data <= fcs_rest;
      end else if (s1_valid && s1_final && !s1_delim) begin
        out_data <= merged_low;
        fcs_rest <= merged_high;
      end else if (s1_valid) begin
        out_data <= s1_data;
      end
    end
  end

  assign fifo_wr_valid = out_valid & ~drain & ~flush;
  assign fifo_wr_data  = out_data;
  assign busy          = run;

endmodule
