// Shifts a pseudo-random pattern through every scan chain of the stitched edca netlist
`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 26
`endif

module tb_scan_shift;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real SHIFT_PERIOD = 50.0;

  int cycles = 600;

  // shift mode
  // Every clock pin carries the test clock, and test_mode takes the reset
  // synchronizers out of the way, so the reset ports stay high.
  logic test_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        phy_tx_req;
  wire [31:0] phy_tx_vector;
  wire [15:0] phy_tx_data;
  wire        phy_tx_valid;
  wire        dma_desc_ready;
  wire        dma_req_valid;
  wire [1:0]  dma_req_ac;
  wire [31:0] dma_req_addr;
  wire [15:0] dma_req_len;
  wire        dma_pl_ready;
  wire        dma_cpl_valid;
  wire [31:0] dma_cpl_data;
  wire        axil_awready;
  wire        axil_wready;
  wire        axil_bvalid;
  wire [1:0]  axil_bresp;
  wire        axil_arready;
  wire        axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;

  edca dut (
    .core_clk(test_clk), .csr_clk(test_clk), .phy_clk(test_clk), .dma_clk(test_clk),
    .rst_core_n(1'b1), .rst_csr_n(1'b1), .rst_phy_n(1'b1), .rst_dma_n(1'b1),
    .phy_tx_req, .phy_tx_vector, .phy_tx_data, .phy_tx_valid,
    .phy_tx_ready(1'b0), .phy_cca(1'b0), .phy_rx_end(1'b0),
    .dma_desc_valid(1'b0), .dma_desc_ready, .dma_desc_queue(6'd0), .dma_desc_data(64'd0),
    .dma_req_valid, .dma_req_ready(1'b0), .dma_req_ac, .dma_req_addr, .dma_req_len,
    .dma_pl_valid(1'b0), .dma_pl_ready, .dma_pl_ac(2'd0), .dma_pl_data(32'd0), .dma_pl_last(1'b0),
    .dma_cpl_valid, .dma_cpl_ready(1'b0), .dma_cpl_data,
    .axil_awvalid(1'b0), .axil_awready, .axil_awaddr(12'd0), .axil_wvalid(1'b0), .axil_wready,
    .axil_wdata(32'd0), .axil_wstrb(4'd0), .axil_bvalid, .axil_bready(1'b0), .axil_bresp,
    .axil_arvalid(1'b0), .axil_arready, .axil_araddr(12'd0),
    .axil_rvalid, .axil_rready(1'b0), .axil_rdata, .axil_rresp,
    .rxs_valid(1'b0), .rxs_data(32'd0),
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // one Galois LFSR per chain
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'hA3000000 : value >> 1;
  endfunction

  // Each line holds the cycle, the bits just shifted out (chain 0 first) and
  // the bits about to be shifted in; the script lines them up.
  function automatic string bits(input logic [CHAINS-1:0] value);
    string text = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (value[chain])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end
    #(SHIFT_PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      #1.0;
      $display("SHIFT %0d %s %s", cycle, bits(scan_out), bits(scan_in));
      #(SHIFT_PERIOD / 2.0 - 1.0);
      test_clk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      test_clk = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
