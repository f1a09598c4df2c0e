// Microsecond prescaler, NAV and slot boundaries. Only the prescaler runs on
// every cycle, on hub_clk ahead of the core gate. It restarts at the edge
// where the medium becomes idle, and us_tick is high in the last cycle of
// each microsecond, so a boundary due T us after that edge is registered
// exactly T x (US_DIV + 1) cycles after it. The NAV, the medium state and the
// slot counter sit behind a gate that us_tick opens, and that also opens for
// a NAV load and for any change of the busy inputs.
module slot_timer (
  input  logic        hub_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_us_div,
  input  logic [5:0]  cfg_slot_us,
  input  logic [5:0]  cfg_sifs_us,
  input  logic        cca_busy,
  input  logic        tx_busy,
  input  logic        ba_start,
  input  logic        nav_load,
  input  logic [15:0] nav_us,
  output logic        us_tick,
  output logic        slot_en,
  output logic        medium_busy,
  output logic        clock_request,
  output logic        hub_wake
);

  logic [15:0] nav_count;
  logic        busy_now;

  assign busy_now = cca_busy || tx_busy || (nav_count != '0);

  // prescaler
  logic [7:0] prescale;
  logic [7:0] prescale_next;
  logic       idle_edge;

  assign idle_edge = medium_busy && !busy_now;
  assign prescale_next = (idle_edge || prescale >= cfg_us_div) ? 8'd0 : prescale + 8'd1;

  always_ff @(posedge hub_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      us_tick <= 1'b0;
    end else begin
      prescale <= prescale_next;
      us_tick <= prescale_next >= cfg_us_div;
    end
  end

  // timer gate
  logic [6:0]  remain_us;
  logic        timer_en;
  logic        timer_clk;

  assign timer_en = us_tick || nav_load || slot_en || (busy_now != medium_busy);

  clock_gate u_gate (.clk(clk), .en(timer_en | ~rst_n), .scan_en(scan_en), .gclk(timer_clk));

  // The tick and the synchronized CCA come from hub flops, so the terms
  // that read them also open the core gate.
  assign clock_request = timer_en | ~rst_n;
  assign hub_wake = us_tick || (busy_now != medium_busy);

  // NAV
  logic [15:0] nav_step;

  assign nav_step = (us_tick && nav_count != '0) ? nav_count - 16'd1 : nav_count;

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      nav_count <= '0;
    end else if (nav_load && nav_us > nav_step) begin
      nav_count <= nav_us;
    end else begin
      nav_count <= nav_step;
    end
  end

  // medium state and slot boundaries
  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      medium_busy <= 1'b1;
      remain_us <= '0;
      slot_en <= 1'b0;
    end else begin
      medium_busy <= busy_now;
      slot_en <= 1'b0;
      if (busy_now || medium_busy) begin
        remain_us <= {1'b0, cfg_sifs_us} + {1'b0, cfg_slot_us};
      end else if (us_tick) begin
        if (remain_us <= 7'd1) begin
          remain_us <= {1'b0, cfg_slot_us};
          // a BlockAck sent now holds the medium from the next cycle, so no
          // engine may win this boundary
          slot_en <= !ba_start;
        end else begin
          remain_us <= remain_us - 7'd1;
        end
      end
    end
  end

endmodule
