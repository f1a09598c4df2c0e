// After all four resets, with every input idle, no control output of edca may be X or Z
`timescale 1ns/1ps

module tb_xcheck;

  localparam int CHAINS = 16;
  localparam real CORE_PERIOD = 8.333;
  localparam real PHY_PERIOD = 12.5;
  localparam real DMA_PERIOD = 10.0;

  int idle_cycles = 400;
  int misses = 0;
  bit checking = 1'b0;

  // clocks and resets
  // csr_clk is core_clk divided by two with rising edges aligned.
  logic core_clk = 1'b0;
  logic csr_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_dma_n = 1'b0;

  initial begin
    #5.0;
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #7.0;
    forever begin
      phy_clk = 1'b1;
      #(PHY_PERIOD / 2.0);
      phy_clk = 1'b0;
      #(PHY_PERIOD / 2.0);
    end
  end

  initial begin
    #3.0;
    forever begin
      dma_clk = 1'b1;
      #(DMA_PERIOD / 2.0);
      dma_clk = 1'b0;
      #(DMA_PERIOD / 2.0);
    end
  end

  // idle inputs
  logic        phy_tx_ready = 1'b0;
  logic        phy_cca = 1'b0;
  logic        phy_rx_end = 1'b0;
  logic        dma_desc_valid = 1'b0;
  logic [5:0]  dma_desc_queue = '0;
  logic [63:0] dma_desc_data = '0;
  logic        dma_req_ready = 1'b0;
  logic        dma_pl_valid = 1'b0;
  logic [1:0]  dma_pl_ac = '0;
  logic [31:0] dma_pl_data = '0;
  logic        dma_pl_last = 1'b0;
  logic        dma_cpl_ready = 1'b0;
  logic        axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bready = 1'b0;
  logic        axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_rready = 1'b0;
  logic        rxs_valid = 1'b0;
  logic [31:0] rxs_data = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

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
  wire [CHAINS-1:0] scan_out;

  edca dut (
    .core_clk, .csr_clk, .phy_clk, .dma_clk,
    .rst_core_n, .rst_csr_n, .rst_phy_n, .rst_dma_n,
    .phy_tx_req, .phy_tx_vector, .phy_tx_data, .phy_tx_valid, .phy_tx_ready, .phy_cca, .phy_rx_end,
    .dma_desc_valid, .dma_desc_ready, .dma_desc_queue, .dma_desc_data,
    .dma_req_valid, .dma_req_ready, .dma_req_ac, .dma_req_addr, .dma_req_len,
    .dma_pl_valid, .dma_pl_ready, .dma_pl_ac, .dma_pl_data, .dma_pl_last,
    .dma_cpl_valid, .dma_cpl_ready, .dma_cpl_data,
    .axil_awvalid, .axil_awready, .axil_awaddr, .axil_wvalid, .axil_wready, .axil_wdata, .axil_wstrb,
    .axil_bvalid, .axil_bready, .axil_bresp, .axil_arvalid, .axil_arready, .axil_araddr,
    .axil_rvalid, .axil_rready, .axil_rdata, .axil_rresp,
    .rxs_valid, .rxs_data,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // checks
  // A data bus is judged only while its valid is high; the valids and
  // readies are judged always.
  int unknown[string];
  realtime first_seen[string];

  task automatic judge(input string name, input logic [63:0] value, input int width, input logic qualifier);
    logic [63:0] mask;
    mask = (64'd1 << width) - 64'd1;
    if (qualifier !== 1'b0 && $isunknown(value & mask)) begin
      misses++;
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_seen[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  task automatic check_outputs();
    judge("phy_tx_req", 64'(phy_tx_req), 1, 1'b1);
    judge("phy_tx_valid", 64'(phy_tx_valid), 1, 1'b1);
    judge("dma_desc_ready", 64'(dma_desc_ready), 1, 1'b1);
    judge("dma_req_valid", 64'(dma_req_valid), 1, 1'b1);
    judge("dma_pl_ready", 64'(dma_pl_ready), 1, 1'b1);
    judge("dma_cpl_valid", 64'(dma_cpl_valid), 1, 1'b1);
    judge("axil_awready", 64'(axil_awready), 1, 1'b1);
    judge("axil_wready", 64'(axil_wready), 1, 1'b1);
    judge("axil_bvalid", 64'(axil_bvalid), 1, 1'b1);
    judge("axil_arready", 64'(axil_arready), 1, 1'b1);
    judge("axil_rvalid", 64'(axil_rvalid), 1, 1'b1);
    judge("phy_tx_vector", 64'(phy_tx_vector), 32, phy_tx_req);
    judge("phy_tx_data", 64'(phy_tx_data), 16, phy_tx_valid);
    judge("dma_req_ac", 64'(dma_req_ac), 2, dma_req_valid);
    judge("dma_req_addr", 64'(dma_req_addr), 32, dma_req_valid);
    judge("dma_req_len", 64'(dma_req_len), 16, dma_req_valid);
    judge("dma_cpl_data", 64'(dma_cpl_data), 32, dma_cpl_valid);
    judge("axil_bresp", 64'(axil_bresp), 2, axil_bvalid);
    judge("axil_rdata", 64'(axil_rdata), 32, axil_rvalid);
    judge("axil_rresp", 64'(axil_rresp), 2, axil_rvalid);
    judge("scan_out", 64'(scan_out), CHAINS, scan_en);
  endtask

  always @(negedge core_clk) if (checking) check_outputs();
  always @(negedge phy_clk) if (checking) check_outputs();
  always @(negedge dma_clk) if (checking) check_outputs();

  // sequence
  // Every reset is held for 20 core cycles, at least 4 cycles of every clock,
  // and released away from its own clock's edge.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    repeat (20) @(posedge core_clk);
    #1.3 rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    @(negedge phy_clk) rst_phy_n = 1'b1;
    @(negedge dma_clk) rst_dma_n = 1'b1;
    @(posedge core_clk);
    checking = 1'b1;
    repeat (idle_cycles) @(posedge core_clk);
    checking = 1'b0;
    if (misses == 0) begin
      $display("XCHECK %0d idle core cycles, every control output known", idle_cycles);
      $display("XCHECK PASS");
    end else begin
      foreach (unknown[name])
        $display("XCHECK MISS %s unknown in %0d samples, first at %t", name, unknown[name], first_seen[name]);
      $error("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #50us;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
