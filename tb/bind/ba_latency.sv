// BlockAck latency at the scoreboard's input register and the PHY FIFO's write pointer
//
// Both points are flops that keep their RTL names in the netlist, so the same
// probe binds to the RTL and, with EDCA_NETLIST defined, to the routed netlist.
// Signals are sampled on the falling edge, where a zero-delay netlist has
// settled. Sample n shows what rising edge n registered, so a BlockAck word
// seen offered at sample n is taken at edge n + 1, the end of cycle n.
module ba_latency_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic [3:0] in_type,
  input logic       in_request,
  input logic       ba_wr_valid,
  input logic       wr_ready,
  input logic [4:0] wr_bin
);

  localparam int LIMIT = 8;

  int         cycle = -1;
  int         words = 0;
  int         last_cycle = 0;
  logic       offered = 1'b0;
  logic [4:0] wr_bin_seen = '0;
  real        t_end = 0.0;
  real        t_edge = 0.0;

  always @(posedge clk) t_edge = $realtime;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      cycle = -1;
      offered = 1'b0;
    end else begin
      // a word offered in the last sample counts once the pointer has moved
      if (cycle >= 0) begin
        cycle++;
        if (offered && wr_bin == wr_bin_seen + 5'd1) begin
          words++;
          last_cycle = cycle - 1;
        end
        if (words == 8) begin
          $display("BLOCKACK END at %0.3f ns: 8 words, the last in cycle %0d", t_end, last_cycle);
          if (last_cycle > LIMIT) $error("BlockAck's last word in cycle %0d after its END, limit %0d", last_cycle, LIMIT);
          cycle = -1;
        end else if (wr_ready !== 1'b1) begin
          // The PHY FIFO's write side is in reset: a PHY reset has abandoned
          // the response, and its other words are not written.
          cycle = -1;
        end else if (cycle == 2 && words == 0 && !(ba_wr_valid === 1'b1)) begin
          // dropped, or no agreement
          cycle = -1;
        end else if (cycle > LIMIT + 1) begin
          $error("BlockAck of the END at %0.3f ns has %0d of 8 words after cycle %0d", t_end, words, LIMIT);
          cycle = -1;
        end
      end

      if (cycle < 0 && in_valid === 1'b1 && in_type == 4'd5 && in_request === 1'b1) begin
        cycle = 0;
        words = 0;
        t_end = t_edge;
      end
      offered = ba_wr_valid & wr_ready;
      wr_bin_seen = wr_bin;
    end
  end

endmodule

`ifdef EDCA_NETLIST
bind edca ba_latency_probe u_ba_latency_probe (
  .clk         (core_clk),
  .rst_n       (rst_core_n),
  .in_valid    (\u_sb.in_valid ),
  .in_type     ({\u_sb.in_data[31] , \u_sb.in_data[30] , \u_sb.in_data[29] , \u_sb.in_data[28] }),
  .in_request  (\u_sb.in_data[0] ),
  .ba_wr_valid (\u_sb.ba_wr_valid ),
  .wr_ready    (\u_phy.wr_ready ),
  .wr_bin      ({\u_phy.wr_bin[4] , \u_phy.wr_bin[3] , \u_phy.wr_bin[2] , \u_phy.wr_bin[1] , \u_phy.wr_bin[0] })
);
`else
bind edca ba_latency_probe u_ba_latency_probe (
  .clk         (core_clk),
  .rst_n       (rst_core_n),
  .in_valid    (u_sb.in_valid),
  .in_type     (u_sb.in_data[31:28]),
  .in_request  (u_sb.in_data[0]),
  .ba_wr_valid (u_sb.ba_wr_valid),
  .wr_ready    (u_phy.wr_ready),
  .wr_bin      (u_phy.wr_bin)
);
`endif
