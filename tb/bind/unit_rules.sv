// Assertions bound into the block's units, on rules of the plan that no port shows
//
// These reach inside the block, so they run only in the project's own runs
// (tb/run.sh with EDCA_TB_EXTRA), never in the sign-off bench. Each
// antecedent takes the reset as sampled on the edge, because the reset
// synchronizer releases on a clock edge and a simulator may evaluate
// disable iff after that release, against values sampled before it.

// payload buffer: the read side's unit gate is closed while the side has no
// work, which is no busy bit, no published word unread, nothing in flight
// and an empty landing queue
module pbuf_read_idle_rule (
  input logic       clk,
  input logic       rst_n,
  input logic       busy_sync,
  input logic [9:0] rd_gray,
  input logic [9:0] wr_gray_sync,
  input logic [1:0] in_flight,
  input logic [2:0] queue_count,
  input logic       gate_en
);
  a_read_gate_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rst_n && !busy_sync && rd_gray == wr_gray_sync && in_flight == 2'b00 && queue_count == 3'd0) |-> !gate_en);
endmodule

bind payload_buf pbuf_read_idle_rule u_read_idle_rule (
  .clk          (rd_clk),
  .rst_n        (rd_rst_n),
  .busy_sync    (busy_sync),
  .rd_gray      (rd_gray),
  .wr_gray_sync (wr_gray_sync),
  .in_flight    (in_flight),
  .queue_count  (queue_count),
  .gate_en      (u_gate_rd.u_icg.GATE)
);

// scoreboard: records change only pairs with a valid agreement, and a host
// write leaves the cache clean, so a pair without one is never written back
module sb_write_back_rule (
  input logic clk,
  input logic rst_n,
  input logic write_back,
  input logic cache_valid
);
  a_write_back_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rst_n && write_back) |-> cache_valid);
endmodule

bind ba_scoreboard sb_write_back_rule u_write_back_rule (
  .clk         (clk),
  .rst_n       (rst_n),
  .write_back  (write_back),
  .cache_valid (cache.valid)
);

// assembler: the drain pulse of a PHY reset meets a PHY FIFO that refuses
// writes, because the same reset holds its write side
module asm_drain_rule (
  input logic clk,
  input logic rst_n,
  input logic drain,
  input logic fifo_wr_ready
);
  a_drain_refused: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rst_n && drain) |-> !fifo_wr_ready);
endmodule

bind ampdu_asm asm_drain_rule u_drain_rule (
  .clk           (clk),
  .rst_n         (rst_n),
  .drain         (drain),
  .fifo_wr_ready (fifo_wr_ready)
);

// TXOP controller: the hold is set only with a request and cleared on
// resolve, so it is low whenever the controller is idle
module txop_hold_rule (
  input logic       clk,
  input logic       rst_n,
  input logic       idle,
  input logic       hold_valid
);
  a_idle_unheld: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rst_n && idle) |-> !hold_valid);
endmodule

bind txop_ctrl txop_hold_rule u_hold_rule (
  .clk        (clk),
  .rst_n      (rst_n),
  .idle       (state == S_IDLE),
  .hold_valid (hold_valid)
);

// queue manager: the read tags are empty on the first cycle after reset, and
// a summary computation never starts in the cycle of its engine's
// configuration event
module qmgr_walk_rule #(
  parameter int NE = 24
) (
  input logic          clk,
  input logic          rst_n,
  input logic [5:0]    tag_kinds,
  input logic          walk_start,
  input logic [5:0]    pick,
  input logic [NE-1:0] cfg_event
);
  // Armed only by a reset seen low, so a random start with the reset
  // already released is not judged.
  logic rst_seen = 1'b1;

  always @(posedge clk) rst_seen <= rst_n;

  a_tags_flushed: assert property (@(posedge clk)
    (rst_n === 1'b1 && rst_seen === 1'b0) |-> tag_kinds == 6'd0);

  a_walk_after_event: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (rst_n && walk_start) |-> !cfg_event[pick]);
endmodule

bind queue_mgr qmgr_walk_rule #(.NE(NE)) u_walk_rule (
  .clk        (clk),
  .rst_n      (rst_n),
  .tag_kinds  ({tag_kind[2], tag_kind[1], tag_kind[0]}),
  .walk_start (walk_start),
  .pick       (pick),
  .cfg_event  (cfg_event)
);

// TXOP controller: a continuation is judged by the core cycles from the
// first request to its own, rounded up to whole microseconds, whatever
// the phase of the slot timer's tick
module txop_elapsed_rule (
  input logic        clk,
  input logic        rst_n,
  input logic        opening,
  input logic        sending,
  input logic        burst,
  input logic [13:0] elapsed_us,
  input logic [7:0]  us_div
);
  // Each request is seen one edge after the edge that registers it, so
  // the values of that edge are kept from the one before.
  bit          seen = 1'b0;
  bit          was_opening = 1'b0;
  bit          was_burst = 1'b0;
  int unsigned edges = 0;
  int unsigned used_us = 0;
  int unsigned used_div = 0;
  int unsigned cycles;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      seen = 1'b0;
    end else if (sending && was_opening) begin
      seen = 1'b1;
      edges = 1;
    end else begin
      edges++;
      if (seen && sending && was_burst) begin
        cycles = edges - 1;
        a_elapsed_rounded_up: assert (used_us * (used_div + 1) >= cycles && (used_us - 1) * (used_div + 1) < cycles)
          else $error("continuation %0d core cycles after the first request judged at %0d us of %0d cycles",
                      cycles, used_us, used_div + 1);
      end
    end
    was_opening = opening;
    was_burst = burst;
    used_us = elapsed_us;
    used_div = us_div;
  end
endmodule

bind txop_ctrl txop_elapsed_rule u_elapsed_rule (
  .clk        (clk),
  .rst_n      (rst_n),
  .opening    (state == S_IDLE),
  .sending    (state == S_TX),
  .burst      (state == S_BURST),
  .elapsed_us (elapsed_us),
  .us_div     (cfg_us_div)
);
