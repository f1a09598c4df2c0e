// Core gate probe for the wake events and quiet spans of the idle run (+core_idle)
//
// The probe reads the bench's markers quiet and wake_event. It samples on
// the falling edge, where the bench has driven its inputs for the cycle, so
// each sample gives the gate's enable for the next rising edge.
module core_idle_probe #(
  parameter int NR = 22
) (
  input logic          clk,
  input logic          rst_n,
  input logic          core_enable,
  input logic [NR-1:0] unit_idle,
  input logic          hub_wake,
  input logic          csr_wake,
  input logic          rxs_valid
);

  // the quiet spans have only the microsecond tick, which opens two edges of
  // each microsecond (120 core cycles at 120 MHz, 140 at 140 MHz)
  localparam real OPEN_LIMIT_PCT = 2.5;

  logic open_now;
  logic open_last = 1'b0;
  logic open_before = 1'b0;
  logic without_rxs;
  int   closed_edges = 0;
  int   span_edges = 0;
  int   span_open = 0;
  int   total_edges = 0;
  int   total_open = 0;
  int   spans = 0;
  int   rxs_event = 0;
  int   event_open = 0;

  assign without_rxs = ~(&unit_idle) | hub_wake | csr_wake;

  always @(negedge clk) begin
    open_now = core_enable;

    if (tb_edca.wake_event != 0 && !tb_edca.quiet)
      event_open += int'(open_now);

    if (tb_edca.quiet) begin
      span_edges++;
      span_open += int'(open_now);
    end

    if ((tb_edca.wake_event == 4 || tb_edca.wake_event == 5) && rxs_valid && rxs_event != tb_edca.wake_event) begin
      rxs_event = tb_edca.wake_event;
      if (without_rxs !== 1'b0 || open_last !== (rxs_event == 4) || (rxs_event == 5 && open_before !== 1'b1))
        $error("rxs_valid of event %0d: gate open on the last two edges %b%b, other terms %b", rxs_event,
               open_before, open_last, without_rxs);
      else
        $display("CORE_GATE event %0d: rxs_valid alone opens the gate, last two edges %0s", rxs_event,
                 (rxs_event == 4) ? "closed then open" : "open then closed");
    end

    open_before = open_last;
    open_last = open_now;
    closed_edges = (rst_n === 1'b1 && open_now === 1'b0) ? closed_edges + 1 : 0;
  end

  always @(tb_edca.wake_event) begin
    // the receive status events have their own check above
    if (tb_edca.wake_event != 0 && tb_edca.wake_event != 4 && tb_edca.wake_event != 5) begin
      if (closed_edges < 8)
        $error("core gate not closed before event %0d (%0s): closed for %0d edges", tb_edca.wake_event,
               tb_edca.wake_name, closed_edges);
      else
        $display("CORE_GATE event %0d (%0s): gate closed for %0d edges before it", tb_edca.wake_event,
                 tb_edca.wake_name, closed_edges);
    end
  end

  // open edges from an event to the next quiet span, ticks included
  always @(posedge tb_edca.quiet) begin
    if (tb_edca.wake_event != 0)
      $display("CORE_GATE event %0d: gate open on %0d edges before the next quiet span", tb_edca.wake_event, event_open);
    event_open = 0;
  end

  always @(negedge tb_edca.quiet) begin
    real share;
    spans++;
    total_edges += span_edges;
    total_open += span_open;
    share = 100.0 * span_open / span_edges;
    $display("CORE_GATE quiet span %0d: open on %0d of %0d core_clk edges (%0.2f%%), %0d of %0d (%0.2f%%) so far",
             spans, span_open, span_edges, share, total_open, total_edges, 100.0 * total_open / total_edges);
    if (share > OPEN_LIMIT_PCT)
      $error("core gate open on %0.2f%% of the edges of quiet span %0d, limit %0.1f%%", share, spans, OPEN_LIMIT_PCT);
    span_edges = 0;
    span_open = 0;
  end

endmodule

bind edca core_idle_probe #(.NR(NR)) u_core_idle_probe (
  .clk         (core_clk),
  .rst_n       (core_rst_n),
  .core_enable (core_enable),
  .unit_idle   (unit_idle),
  .hub_wake    (hub_wake),
  .csr_wake    (csr_wake),
  .rxs_valid   (rxs_valid)
);
