// Summary latency of every engine, exact to the core_clk edge, for the bench's summary watch
//
// The probe takes each change from the ports, as the interface defines it:
// the dma_clk edge that transfers a descriptor, or the csr_clk edge at which
// the slave has taken the address and data of an ENG_CFG write. The summary
// is valid on the core_clk edge that sets the engine's sum_present flop. As
// in the bench, an engine's first change leaves its summary invalid until
// the summary that the change requires is written, so the first rise after
// it is that one. The flops keep their RTL names in the netlist, so with
// EDCA_NETLIST defined the same probe binds to the routed netlist. The
// block's signals are sampled on a falling edge, where a zero-delay netlist
// has settled.
module summary_latency_probe #(
  parameter int NE = 24
) (
  input logic          core_clk,
  input logic          csr_clk,
  input logic          dma_clk,
  input logic          desc_valid,
  input logic          desc_ready,
  input logic [5:0]    desc_engine,
  input logic          awvalid,
  input logic          awready,
  input logic [11:0]   awaddr,
  input logic          wvalid,
  input logic          wready,
  input logic [NE-1:0] sum_present
);

  localparam int BASE_CYCLES = 64;
  localparam int STEP_CYCLES = 50;

  real           period = 8.333;
  real           t_core = 0.0;
  logic [NE-1:0] present_last = '0;

  // open changes
  bit            waiting [NE];
  bit            changed [NE];
  bit            again [NE];
  bit            by_write [NE];
  real           t_change [NE];
  logic [NE-1:0] met [NE];
  int            at_change [NE];
  int            taken [NE];

  // figures of the watch
  int            changes = 0;
  int            worst_cycles = 0;
  int            worst_bound = 0;
  int            worst_engine = -1;
  int            over_strict = 0;

  initial begin
    for (int e = 0; e < NE; e++) begin
      waiting[e] = 1'b0;
      changed[e] = 1'b0;
      again[e] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (t_core > 0.0) period = $realtime - t_core;
    t_core = $realtime;
  end

  function automatic int waiting_count(logic [NE-1:0] set);
    int n;
    n = 0;
    for (int e = 0; e < NE; e++) n += int'(set[e]);
    return n;
  endfunction

  // as the bench: a further change is not timed, and the engine counts as
  // waiting to the end of the watch
  function automatic void open_change(int engine, real t, bit write);
    logic [NE-1:0] others;
    if (engine >= NE) return;
    for (int e = 0; e < NE; e++) if (waiting[e] && e != engine) met[e][engine] = 1'b1;
    if (changed[engine]) begin
      again[engine] = 1'b1;
      return;
    end
    others = '0;
    for (int e = 0; e < NE; e++) others[e] = (waiting[e] || again[e]) && e != engine;
    changed[engine] = 1'b1;
    waiting[engine] = 1'b1;
    by_write[engine] = write;
    t_change[engine] = t;
    met[engine] = others;
    at_change[engine] = waiting_count(others);
    taken[engine] = 0;
    changes++;
  endfunction

  // Transfers and writes are taken on a rising edge, from the bench's
  // valid, address and engine as they stand there and the block's ready as
  // sampled on the falling edge before.
  logic desc_ready_seen = 1'b0;
  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;

  always @(negedge dma_clk) desc_ready_seen = desc_ready;

  always @(posedge dma_clk) begin
    if (tb_edca.summary_watch && desc_valid === 1'b1 && desc_ready_seen === 1'b1)
      open_change(int'(desc_engine), $realtime, 1'b0);
  end

  // the next core_clk edge is a csr_clk edge while csr_clk is low
  always @(negedge core_clk) begin
    if (csr_clk === 1'b0) begin
      awready_seen = awready;
      wready_seen = wready;
    end
  end

  // ENG_CFG writes: the edge that has taken both the address and the data
  bit          aw_held = 1'b0;
  bit          w_held = 1'b0;
  logic [11:0] addr_held;

  always @(posedge csr_clk) begin
    if (awvalid === 1'b1 && awready_seen === 1'b1) begin
      aw_held = 1'b1;
      addr_held = awaddr;
    end
    if (wvalid === 1'b1 && wready_seen === 1'b1) w_held = 1'b1;
    if (aw_held && w_held) begin
      aw_held = 1'b0;
      w_held = 1'b0;
      if (tb_edca.summary_watch && addr_held >= 12'h100 && addr_held < 12'(12'h100 + 8 * NE) && addr_held[2:0] == 3'd0)
        open_change(int'(addr_held - 12'h100) / 8, $realtime, 1'b1);
    end
  end

  // summaries that became valid on the last rising edge
  always @(negedge core_clk) begin
    for (int e = 0; e < NE; e++) begin
      if (sum_present[e] === 1'b1 && present_last[e] === 1'b0 && waiting[e] && t_core > t_change[e]) begin
        int cycles;
        int others;
        int bound;
        cycles = $rtoi($ceil((t_core - t_change[e]) / period - 1.0e-5));
        others = waiting_count(met[e]);
        bound = BASE_CYCLES + STEP_CYCLES * others;
        waiting[e] = 1'b0;
        for (int j = 0; j < NE; j++) if (waiting[j]) taken[j]++;
        $display("SUMMARY_PROBE engine %0d, %0s at %0.3f ns: valid on core edge %0d, bound %0d for %0d others waiting (%0d at the change, %0d taken first)",
                 e, by_write[e] ? "ENG_CFG write" : "descriptor", t_change[e], cycles, bound, others, at_change[e], taken[e]);
        if (cycles > bound)
          $error("summary of engine %0d valid on core edge %0d after its change, bound %0d", e, cycles, bound);
        if (cycles - bound > worst_cycles - worst_bound || worst_engine < 0) begin
          worst_cycles = cycles;
          worst_bound = bound;
          worst_engine = e;
        end
        if (cycles - BASE_CYCLES - STEP_CYCLES * at_change[e] > over_strict)
          over_strict = cycles - BASE_CYCLES - STEP_CYCLES * at_change[e];
      end
    end
    present_last = sum_present;
  end

  // one line for each watch
  always @(negedge tb_edca.summary_watch) begin
    for (int e = 0; e < NE; e++) begin
      if (waiting[e]) begin
        $error("summary of engine %0d never valid after its change at %0.3f ns", e, t_change[e]);
        waiting[e] = 1'b0;
      end
      changed[e] = 1'b0;
      again[e] = 1'b0;
    end
    $display("SUMMARY_PROBE watch: %0d changes, least margin %0d core cycles (engine %0d, edge %0d, bound %0d); %0d cycles past the count at the change",
             changes, worst_bound - worst_cycles, worst_engine, worst_cycles, worst_bound, over_strict);
    changes = 0;
    worst_engine = -1;
    worst_cycles = 0;
    worst_bound = 0;
    over_strict = 0;
  end

endmodule

`ifdef EDCA_NETLIST
bind edca summary_latency_probe #(.NE(24)) u_summary_latency_probe (
  .core_clk    (core_clk),
  .csr_clk     (csr_clk),
  .dma_clk     (dma_clk),
  .desc_valid  (dma_desc_valid),
  .desc_ready  (dma_desc_ready),
  .desc_engine (dma_desc_queue),
  .awvalid     (axil_awvalid),
  .awready     (axil_awready),
  .awaddr      (axil_awaddr),
  .wvalid      (axil_wvalid),
  .wready      (axil_wready),
  .sum_present ({\g_eng[23].u_eng.sum_present , \g_eng[22].u_eng.sum_present , \g_eng[21].u_eng.sum_present , \g_eng[20].u_eng.sum_present ,
                 \g_eng[19].u_eng.sum_present , \g_eng[18].u_eng.sum_present , \g_eng[17].u_eng.sum_present , \g_eng[16].u_eng.sum_present ,
                 \g_eng[15].u_eng.sum_present , \g_eng[14].u_eng.sum_present , \g_eng[13].u_eng.sum_present , \g_eng[12].u_eng.sum_present ,
                 \g_eng[11].u_eng.sum_present , \g_eng[10].u_eng.sum_present , \g_eng[9].u_eng.sum_present , \g_eng[8].u_eng.sum_present ,
                 \g_eng[7].u_eng.sum_present , \g_eng[6].u_eng.sum_present , \g_eng[5].u_eng.sum_present , \g_eng[4].u_eng.sum_present ,
                 \g_eng[3].u_eng.sum_present , \g_eng[2].u_eng.sum_present , \g_eng[1].u_eng.sum_present , \g_eng[0].u_eng.sum_present })
);
`else
bind edca summary_latency_probe #(.NE(24)) u_summary_latency_probe (
  .core_clk    (core_clk),
  .csr_clk     (csr_clk),
  .dma_clk     (dma_clk),
  .desc_valid  (dma_desc_valid),
  .desc_ready  (dma_desc_ready),
  .desc_engine (dma_desc_queue),
  .awvalid     (axil_awvalid),
  .awready     (axil_awready),
  .awaddr      (axil_awaddr),
  .wvalid      (axil_wvalid),
  .wready      (axil_wready),
  .sum_present ({g_eng[23].u_eng.sum_present, g_eng[22].u_eng.sum_present, g_eng[21].u_eng.sum_present, g_eng[20].u_eng.sum_present,
                 g_eng[19].u_eng.sum_present, g_eng[18].u_eng.sum_present, g_eng[17].u_eng.sum_present, g_eng[16].u_eng.sum_present,
                 g_eng[15].u_eng.sum_present, g_eng[14].u_eng.sum_present, g_eng[13].u_eng.sum_present, g_eng[12].u_eng.sum_present,
                 g_eng[11].u_eng.sum_present, g_eng[10].u_eng.sum_present, g_eng[9].u_eng.sum_present, g_eng[8].u_eng.sum_present,
                 g_eng[7].u_eng.sum_present, g_eng[6].u_eng.sum_present, g_eng[5].u_eng.sum_present, g_eng[4].u_eng.sum_present,
                 g_eng[3].u_eng.sum_present, g_eng[2].u_eng.sum_present, g_eng[1].u_eng.sum_present, g_eng[0].u_eng.sum_present})
);
`endif
