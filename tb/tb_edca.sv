// Top-level testbench of edca: runs one case file of a speed grade against the block
`timescale 1ns/1ps

module tb_edca;
  import edca_tb_pkg::*;

  localparam int MEM_WORDS = 1 << 17;
  localparam real PHY_PERIOD = 12.5;
  localparam real DMA_PERIOD = 10.0;

  // clocks and resets

  real  core_period = 8.333;
  logic core_clk = 1'b0;
  logic csr_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_csr_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_dma_n = 1'b0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    core_period = period_ps / 1000.0;
    #5.0;
    forever begin
      core_clk = 1'b1;
      csr_clk = ~csr_clk;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  real phy_origin = 7.0;

  initial begin
    int phase_ps;
    if (!$value$plusargs("phy_phase_ps=%d", phase_ps)) phase_ps = 0;
    phy_origin = 7.0 + phase_ps / 1000.0;
    #(phy_origin);
    forever begin
      phy_clk = 1'b1;
      #(PHY_PERIOD / 2.0);
      phy_clk = 1'b0;
      #(PHY_PERIOD / 2.0);
    end
  end

  initial begin
    #6.23;
    forever begin
      dma_clk = 1'b1;
      #(DMA_PERIOD / 2.0);
      dma_clk = 1'b0;
      #(DMA_PERIOD / 2.0);
    end
  end

  // block ports

  logic                            phy_tx_req;
  logic [31:0]                     phy_tx_vector;
  logic [15:0]                     phy_tx_data;
  logic                            phy_tx_valid;
  logic                            phy_tx_ready = 1'b0;
  logic                            phy_cca = 1'b1;
  logic                            phy_rx_end = 1'b0;
  logic                            dma_desc_valid = 1'b0;
  logic                            dma_desc_ready;
  logic [5:0]                      dma_desc_queue = '0;
  logic [63:0]                     dma_desc_data = '0;
  logic                            dma_req_valid;
  logic                            dma_req_ready = 1'b0;
  logic [1:0]                      dma_req_ac;
  logic [31:0]                     dma_req_addr;
  logic [15:0]                     dma_req_len;
  logic                            dma_pl_valid = 1'b0;
  logic                            dma_pl_ready;
  logic [1:0]                      dma_pl_ac = '0;
  logic [31:0]                     dma_pl_data = '0;
  logic                            dma_pl_last = 1'b0;
  logic                            dma_cpl_valid;
  logic                            dma_cpl_ready = 1'b0;
  logic [31:0]                     dma_cpl_data;
  logic                            axil_awvalid = 1'b0;
  logic                            axil_awready;
  logic [11:0]                     axil_awaddr = '0;
  logic                            axil_wvalid = 1'b0;
  logic                            axil_wready;
  logic [31:0]                     axil_wdata = '0;
  logic [3:0]                      axil_wstrb = 4'hF;
  logic                            axil_bvalid;
  logic                            axil_bready = 1'b0;
  logic [1:0]                      axil_bresp;
  logic                            axil_arvalid = 1'b0;
  logic                            axil_arready;
  logic [11:0]                     axil_araddr = '0;
  logic                            axil_rvalid;
  logic                            axil_rready = 1'b0;
  logic [31:0]                     axil_rdata;
  logic [1:0]                      axil_rresp;
  logic                            rxs_valid = 1'b0;
  logic [31:0]                     rxs_data = '0;
  logic [edca_pkg::SCAN_CHAINS-1:0] scan_out;

  edca dut (
    .core_clk       (core_clk),
    .csr_clk        (csr_clk),
    .phy_clk        (phy_clk),
    .dma_clk        (dma_clk),
    .rst_core_n     (rst_core_n),
    .rst_csr_n      (rst_csr_n),
    .rst_phy_n      (rst_phy_n),
    .rst_dma_n      (rst_dma_n),
    .phy_tx_req     (phy_tx_req),
    .phy_tx_vector  (phy_tx_vector),
    .phy_tx_data    (phy_tx_data),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_ready   (phy_tx_ready),
    .phy_cca        (phy_cca),
    .phy_rx_end     (phy_rx_end),
    .dma_desc_valid (dma_desc_valid),
    .dma_desc_ready (dma_desc_ready),
    .dma_desc_queue (dma_desc_queue),
    .dma_desc_data  (dma_desc_data),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req_ac     (dma_req_ac),
    .dma_req_addr   (dma_req_addr),
    .dma_req_len    (dma_req_len),
    .dma_pl_valid   (dma_pl_valid),
    .dma_pl_ready   (dma_pl_ready),
    .dma_pl_ac      (dma_pl_ac),
    .dma_pl_data    (dma_pl_data),
    .dma_pl_last    (dma_pl_last),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_ready  (dma_cpl_ready),
    .dma_cpl_data   (dma_cpl_data),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .rxs_valid      (rxs_valid),
    .rxs_data       (rxs_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // errors and results

  string test_name;
  int    errors = 0;
  int    ppdus_done = 0;
  int    grants_timed = 0;
  real   latency_min = 1.0e9;
  real   latency_max = 0.0;
  logic  finished = 1'b0;

  int    ba_timed = 0;
  real   ba_latency_min = 1.0e9;
  real   ba_latency_max = 0.0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("RESULT %s: %0d PPDUs, %0d grants timed, slot-to-request %0.3f to %0.3f ns",
             test_name, ppdus_done, grants_timed, (grants_timed > 0) ? latency_min : 0.0, latency_max);
    if (ba_timed > 0)
      $display("RESULT %s: %0d BlockAcks timed, END to word 1 at the PHY port %0.3f to %0.3f ns",
               test_name, ba_timed, ba_latency_min, ba_latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, msg);
  endfunction

  always @(errors) if (errors >= 12) finish_run();

  // case file

  logic [31:0] mem [MEM_WORDS];
  int          pc;

  // bench settings
  int phy_ready_pct = 100;
  int cpl_ready_pct = 100;
  int pl_valid_pct = 100;
  int req_ready_pct = 100;
  int preamble_cycles = 80;
  int util_on = 0;
  int first_beat_check = 0;

  // timing registers as the bench wrote them
  int us_div = 119;
  int slot_us = 9;
  int sifs_us = 16;
  int resp_timeout_us = 60;
  int num_vif = 6;
  int ne = 24;
  int eng_limit [MAX_ENGINES];
  int eng_limit_prev [MAX_ENGINES];
  real eng_limit_time [MAX_ENGINES];
  real t_cfg_written = 0.0;

  // the registers' reset values, the same at every speed grade
  function automatic void csr_defaults();
    us_div = 119;
    slot_us = 9;
    sifs_us = 16;
    resp_timeout_us = 60;
    for (int e = 0; e < ne; e++) begin
      eng_limit_prev[e] = eng_limit[e];
      eng_limit[e] = 0;
      eng_limit_time[e] = $realtime;
    end
  endfunction

  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    if (addr == 12'h008) us_div = data[7:0];
    if (addr == 12'h00C) begin
      slot_us = data[5:0];
      sifs_us = data[13:8];
      resp_timeout_us = data[25:16];
    end
    if (addr >= 12'h100 && addr < 12'h100 + 8 * ne && addr[2:0] == 3'd0) begin
      int e;
      e = (addr - 12'h100) / 8;
      eng_limit_prev[e] = eng_limit[e];
      eng_limit[e] = data[23:16];
      eng_limit_time[e] = $realtime;
      t_cfg_written = $realtime - 0.1;
      watch_change(e, t_cfg_written, 1'b1);
    end
  endfunction

  // medium state and the core edge at which the block sees it idle

  real t_cca_fall = 0.0;
  real t_idle = 0.0;
  real t_rx_end = -1.0e9;
  real t_nav_end = 0.0;
  int  idle_us_div;
  int  idle_slot;
  int  idle_sifs;

  function automatic real boundary_time(int k);
    return t_idle + real'((idle_sifs + k * idle_slot) * (idle_us_div + 1)) * core_period;
  endfunction

  // Block outputs are copied right at the clock edge, and the bench drives its
  // own signals 100 ps later with blocking assignments. This keeps Verilator,
  // whose delayed non-blocking assignments suspend the process, race-free.
  logic s_awready, s_wready, s_bvalid, s_arready, s_rvalid;
  logic [1:0] s_bresp, s_rresp;
  logic [31:0] s_rdata;
  logic s_desc_ready, s_req_valid, s_pl_ready, s_cpl_valid;
  logic [1:0] s_req_ac;
  logic [31:0] s_req_addr;
  logic [15:0] s_req_len;
  logic [31:0] s_cpl_data;
  logic s_dma_rst_n;
  logic s_tx_req, s_tx_valid;
  logic [31:0] s_tx_vector;
  logic [15:0] s_tx_data;
  logic s_phy_rst_n;

  task automatic csr_edge();
    @(posedge csr_clk);
    s_awready = axil_awready;
    s_wready = axil_wready;
    s_bvalid = axil_bvalid;
    s_bresp = axil_bresp;
    s_arready = axil_arready;
    s_rvalid = axil_rvalid;
    s_rresp = axil_rresp;
    s_rdata = axil_rdata;
    #0.1;
  endtask

  task automatic dma_edge();
    @(posedge dma_clk);
    s_desc_ready = dma_desc_ready;
    s_req_valid = dma_req_valid;
    s_req_ac = dma_req_ac;
    s_req_addr = dma_req_addr;
    s_req_len = dma_req_len;
    s_pl_ready = dma_pl_ready;
    s_cpl_valid = dma_cpl_valid;
    s_cpl_data = dma_cpl_data;
    s_dma_rst_n = rst_dma_n;
    #0.1;
  endtask

  task automatic phy_edge();
    @(posedge phy_clk);
    s_tx_req = phy_tx_req;
    s_tx_valid = phy_tx_valid;
    s_tx_vector = phy_tx_vector;
    s_tx_data = phy_tx_data;
    s_phy_rst_n = rst_phy_n;
    #0.1;
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------

  // csr_clk edge on which the last write was committed
  real t_write_commit = 0.0;

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, int order);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    real deadline;
    aw_done = 0;
    w_done = 0;
    deadline = $realtime + 5000.0;
    #0.05;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = (order == 3) ? 4'h0 : 4'hF;
    if (order != 2) axil_awvalid = 1'b1;
    if (order != 1) axil_wvalid = 1'b1;
    while (!(aw_done && w_done)) begin
      csr_edge();
      aw_taken = axil_awvalid && s_awready === 1'b1;
      w_taken = axil_wvalid && s_wready === 1'b1;
      if ((aw_done || aw_taken) && (w_done || w_taken)) t_write_commit = $realtime - 0.1;
      if (aw_taken) begin
        aw_done = 1;
        axil_awvalid = 1'b0;
        if (order == 1) axil_wvalid = 1'b1;
      end
      if (w_taken) begin
        w_done = 1;
        axil_wvalid = 1'b0;
        if (order == 2) axil_awvalid = 1'b1;
      end
      if ($realtime > deadline) begin
        fail($sformatf("AXI write to 0x%03h not taken", addr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
    end
    note_write(addr, data);
    axil_bready = 1'b1;
    do begin
      csr_edge();
      if ($realtime > deadline) begin
        fail($sformatf("no write response for 0x%03h", addr));
        break;
      end
    end while (s_bvalid !== 1'b1);
    if (s_bvalid === 1'b1 && s_bresp !== 2'b00) fail($sformatf("write response %0d for 0x%03h", s_bresp, addr));
    axil_bready = 1'b0;
  endtask

  // read data is valid from the first csr_clk edge after the one that takes
  // the address, so the bench sees rvalid on the second edge
  localparam int READ_EDGES = 2;

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    real deadline;
    int  edges;
    deadline = $realtime + 5000.0;
    data = 'x;
    #0.05;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    do begin
      csr_edge();
      if ($realtime > deadline) begin
        fail($sformatf("AXI read of 0x%03h not taken", addr));
        axil_arvalid = 1'b0;
        return;
      end
    end while (s_arready !== 1'b1);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    edges = 0;
    do begin
      csr_edge();
      edges++;
      if ($realtime > deadline) begin
        fail($sformatf("no read data for 0x%03h", addr));
        break;
      end
    end while (s_rvalid !== 1'b1);
    if (edges != READ_EDGES)
      fail($sformatf("read of 0x%03h answered on csr_clk edge %0d after the address, expected %0d", addr, edges, READ_EDGES));
    data = s_rdata;
    if (s_rvalid === 1'b1 && s_rresp !== 2'b00) fail($sformatf("read response %0d for 0x%03h", s_rresp, addr));
    axil_rready = 1'b0;
  endtask

  // write and read offered in one cycle
  task automatic axi_same(logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    real deadline;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    deadline = $realtime + 5000.0;
    rdata = 'x;
    csr_edge();
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_araddr = addr;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    while (!(b_done && r_done)) begin
      csr_edge();
      if (axil_awvalid && s_awready === 1'b1) begin aw_done = 1; axil_awvalid = 1'b0; end
      if (axil_wvalid && s_wready === 1'b1) begin w_done = 1; axil_wvalid = 1'b0; end
      if (axil_arvalid && s_arready === 1'b1) begin ar_done = 1; axil_arvalid = 1'b0; end
      if (aw_done && w_done && s_bvalid === 1'b1 && !b_done) begin b_done = 1; axil_bready = 1'b0; end
      if (ar_done && s_rvalid === 1'b1 && !r_done) begin r_done = 1; rdata = s_rdata; axil_rready = 1'b0; end
      if ($realtime > deadline) begin
        fail($sformatf("simultaneous read and write of 0x%03h did not finish", addr));
        {axil_awvalid, axil_wvalid, axil_arvalid, axil_bready, axil_rready} = '0;
        return;
      end
    end
    note_write(addr, data);
  endtask

  // AXI outputs in reset
  int csr_edges_in_reset = 0;

  always @(posedge csr_clk) begin
    csr_edges_in_reset = rst_csr_n ? 0 : csr_edges_in_reset + 1;
    if (csr_edges_in_reset > 3 && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1 ||
                                   axil_bvalid === 1'b1 || axil_rvalid === 1'b1))
      fail($sformatf("AXI ready or valid high %0d csr_clk edges after rst_csr_n fell", csr_edges_in_reset));
  end

  // ------------------------------------------------------------------
  // descriptor source
  // ------------------------------------------------------------------

  logic [69:0] desc_queue [$];
  bit          desc_fast [int];
  int          desc_sent = 0;
  int          desc_posted = 0;
  real         t_desc_taken = 0.0;

  initial begin
    logic [69:0] item;
    int waited;
    forever begin
      wait (desc_queue.size() > 0);
      item = desc_queue.pop_front();
      #0.05;
      dma_desc_queue = item[69:64];
      dma_desc_data = item[63:0];
      dma_desc_valid = 1'b1;
      waited = 0;
      do begin
        dma_edge();
        waited++;
      end while (s_desc_ready !== 1'b1);
      dma_desc_valid = 1'b0;
      t_desc_taken = $realtime - 0.1;
      watch_change(item[69:64], t_desc_taken, 1'b0);
      desc_sent++;
      if (desc_fast[desc_sent - 1] && waited > 40)
        fail($sformatf("descriptor for engine %0d waited %0d dma cycles", item[69:64], waited));
    end
  end

  // DMA outputs in reset: a reset pin may take up to three edges to reach them
  int dma_edges_core = 0;
  int dma_edges_dma = 0;

  always @(posedge dma_clk) begin
    string pin;
    int edges;
    dma_edges_core = rst_core_n ? 0 : dma_edges_core + 1;
    dma_edges_dma = rst_dma_n ? 0 : dma_edges_dma + 1;
    pin = (dma_edges_core > dma_edges_dma) ? "rst_core_n" : "rst_dma_n";
    edges = (dma_edges_core > dma_edges_dma) ? dma_edges_core : dma_edges_dma;
    if (edges > 3) begin
      if (dma_desc_ready === 1'b1) fail($sformatf("dma_desc_ready high %0d dma_clk edges after %s fell", edges, pin));
      if (dma_pl_ready === 1'b1) fail($sformatf("dma_pl_ready high %0d dma_clk edges after %s fell", edges, pin));
      if (dma_cpl_valid === 1'b1) fail($sformatf("dma_cpl_valid high %0d dma_clk edges after %s fell", edges, pin));
      if (dma_req_valid === 1'b1) fail($sformatf("dma_req_valid high %0d dma_clk edges after %s fell", edges, pin));
    end
  end

  // ------------------------------------------------------------------
  // host payload server: requests in order per access category
  // ------------------------------------------------------------------

  logic [31:0] req_addr_q [4][$];
  int          req_words_q [4][$];
  int          host_beats = 0;
  int          host_mark = 0;
  int          host_requests = 0;
  logic [49:0] req_expect [$];
  logic [49:0] req_early [$];
  bit          req_check = 1'b1;
  int          cur_ac = -1;
  int          cur_word = 0;

  function automatic int host_pending();
    int n;
    n = 0;
    for (int ac = 0; ac < 4; ac++) n += req_addr_q[ac].size();
    return n;
  endfunction

  function automatic void match_request(logic [49:0] got);
    for (int i = 0; i < req_expect.size(); i++) begin
      if (req_expect[i][49:48] == got[49:48]) begin
        if (req_expect[i] != got)
          fail($sformatf("payload request ac %0d addr 0x%08h len %0d, expected addr 0x%08h len %0d",
                         got[49:48], got[31:0], got[47:32], req_expect[i][31:0], req_expect[i][47:32]));
        req_expect.delete(i);
        return;
      end
    end
    req_early.push_back(got);
  endfunction

  function automatic void expect_request(logic [49:0] want);
    for (int i = 0; i < req_early.size(); i++) begin
      if (req_early[i][49:48] == want[49:48]) begin
        if (req_early[i] != want)
          fail($sformatf("payload request ac %0d addr 0x%08h len %0d, expected addr 0x%08h len %0d",
                         want[49:48], req_early[i][31:0], req_early[i][47:32], want[31:0], want[47:32]));
        req_early.delete(i);
        return;
      end
    end
    req_expect.push_back(want);
  endfunction

  int ac_word [4] = '{0, 0, 0, 0};

  initial begin
    forever begin
      dma_edge();
      if (!s_dma_rst_n) begin
        // the fabric cancels what it had accepted when it sees this reset
        for (int ac = 0; ac < 4; ac++) begin
          req_addr_q[ac].delete();
          req_words_q[ac].delete();
          ac_word[ac] = 0;
        end
        cur_ac = -1;
        dma_pl_valid = 1'b0;
        dma_req_ready = 1'b0;
        continue;
      end

      if (s_req_valid === 1'b1 && dma_req_ready) begin
        int words;
        host_requests++;
        if (s_req_addr[3:0] != 4'd0) fail($sformatf("request address 0x%08h not 16-byte aligned", s_req_addr));
        if (s_req_len == 0 || s_req_len > MPDU_MAX) fail($sformatf("request length %0d", s_req_len));
        words = (int'(s_req_len) + 3) / 4;
        req_addr_q[s_req_ac].push_back(s_req_addr);
        req_words_q[s_req_ac].push_back(words);
        if (req_check) match_request({s_req_ac, s_req_len, s_req_addr});
      end
      dma_req_ready = ($urandom_range(99) < req_ready_pct);

      if (cur_ac >= 0 && s_pl_ready === 1'b1) begin
        host_beats++;
        ac_word[cur_ac]++;
        if (ac_word[cur_ac] == req_words_q[cur_ac][0]) begin
          void'(req_addr_q[cur_ac].pop_front());
          void'(req_words_q[cur_ac].pop_front());
          ac_word[cur_ac] = 0;
        end
        cur_ac = -1;
        dma_pl_valid = 1'b0;
      end
      if (cur_ac < 0 && host_pending() > 0 && $urandom_range(99) < pl_valid_pct) begin
        int pick;
        pick = $urandom_range(3);
        for (int i = 0; i < 4; i++) begin
          if (cur_ac < 0 && req_addr_q[(pick + i) % 4].size() > 0) cur_ac = (pick + i) % 4;
        end
        dma_pl_ac = 2'(cur_ac);
        dma_pl_data = host_word(req_addr_q[cur_ac][0] + 32'(4 * ac_word[cur_ac]));
        dma_pl_last = (ac_word[cur_ac] + 1 == req_words_q[cur_ac][0]);
        dma_pl_valid = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // completion sink
  // ------------------------------------------------------------------

  logic [31:0] cpl_expect [$];
  logic [31:0] cpl_early [$];
  int          cpl_count = 0;

  function automatic void match_completion(logic [31:0] got);
    for (int i = 0; i < cpl_expect.size(); i++) begin
      if (cpl_expect[i][5:0] == got[5:0]) begin
        if (cpl_expect[i] != got)
          fail($sformatf("completion 0x%08h (engine %0d status %0d seq %0d), expected 0x%08h (status %0d seq %0d)",
                         got, got[5:0], got[7:6], got[19:8], cpl_expect[i], cpl_expect[i][7:6], cpl_expect[i][19:8]));
        cpl_expect.delete(i);
        return;
      end
    end
    cpl_early.push_back(got);
  endfunction

  function automatic void expect_completion(logic [31:0] want);
    for (int i = 0; i < cpl_early.size(); i++) begin
      if (cpl_early[i][5:0] == want[5:0]) begin
        if (cpl_early[i] != want)
          fail($sformatf("completion 0x%08h (engine %0d status %0d seq %0d), expected 0x%08h (status %0d seq %0d)",
                         cpl_early[i], cpl_early[i][5:0], cpl_early[i][7:6], cpl_early[i][19:8], want, want[7:6], want[19:8]));
        cpl_early.delete(i);
        return;
      end
    end
    cpl_expect.push_back(want);
  endfunction

  // The host fabric shares rst_dma_n, so it takes nothing while that is low.
  initial begin
    forever begin
      dma_edge();
      if (!s_dma_rst_n) begin
        dma_cpl_ready = 1'b0;
        continue;
      end
      if (s_cpl_valid === 1'b1 && dma_cpl_ready) begin
        cpl_count++;
        match_completion(s_cpl_data);
      end
      dma_cpl_ready = ($urandom_range(99) < cpl_ready_pct);
    end
  end

  // ------------------------------------------------------------------
  // PHY
  // ------------------------------------------------------------------

  int  phy_state = 0;
  real t_req_rise = 0.0;
  real t_txop_request = 0.0;
  real t_req_fall = -1.0e9;
  real t_last_beat = 0.0;
  real t_start = 0.0;
  logic [31:0] ppdu_vector;
  int  beats_needed = 0;
  int  beats_got = 0;
  int  preamble_left = 0;
  bit  first_beat = 0;
  int  fall_wait = 0;
  logic [7:0] psdu [$];
  int  ppdu_expect [$];
  int  ppdu_started = 0;
  real ready_cycles = 0.0;
  real accepted_beats = 0.0;
  int  cur_ready_cycles = 0;
  int  cur_accepted = 0;
  int  underruns = 0;

  // snapshot of the medium at the request
  real snap_idle;
  real snap_rx_end;
  real snap_ba_end;
  real snap_nav_end;
  int  snap_us_div;
  int  snap_slot;
  int  snap_sifs;
  int  snap_now_us_div;
  int  snap_now_sifs;

  // PHY outputs in reset
  int phy_edges_core = 0;
  int phy_edges_phy = 0;

  always @(posedge phy_clk) begin
    string pin;
    int edges;
    phy_edges_core = rst_core_n ? 0 : phy_edges_core + 1;
    phy_edges_phy = rst_phy_n ? 0 : phy_edges_phy + 1;
    pin = (phy_edges_core > phy_edges_phy) ? "rst_core_n" : "rst_phy_n";
    edges = (phy_edges_core > phy_edges_phy) ? phy_edges_core : phy_edges_phy;
    if (edges > 3) begin
      if (phy_tx_req === 1'b1) fail($sformatf("phy_tx_req high %0d phy_clk edges after %s fell", edges, pin));
      if (phy_tx_valid === 1'b1) fail($sformatf("phy_tx_valid high %0d phy_clk edges after %s fell", edges, pin));
    end
  end

  always @(posedge phy_tx_req) t_req_rise = $realtime;
  always @(negedge phy_tx_req) t_req_fall = $realtime;

  initial begin
    forever begin
      phy_edge();
      if (!s_phy_rst_n) begin
        if (phy_state != 0) ppdu_end(1'b1);
        phy_state = 0;
        phy_tx_ready = 1'b0;
        continue;
      end
      case (phy_state)
        0: begin
          if (s_tx_req === 1'b1) begin
            if (t_req_rise - t_req_fall < 2.0 * PHY_PERIOD - 0.01)
              fail($sformatf("phy_tx_req rose %0.3f ns after it fell", t_req_rise - t_req_fall));
            ppdu_vector = s_tx_vector;
            beats_needed = s_tx_vector[15:0] / 2;
            beats_got = 0;
            psdu.delete();
            first_beat = 0;
            cur_ready_cycles = 0;
            cur_accepted = 0;
            preamble_left = preamble_cycles;
            t_start = $realtime;
            snap_idle = t_idle;
            snap_rx_end = t_rx_end;
            snap_ba_end = t_ba_end;
            snap_nav_end = t_nav_end;
            snap_us_div = idle_us_div;
            snap_slot = idle_slot;
            snap_sifs = idle_sifs;
            snap_now_us_div = us_div;
            snap_now_sifs = sifs_us;
            ppdu_started++;
            if (^s_tx_vector === 1'bx) fail("s_tx_vector unknown at the request");
            else begin
              if (s_tx_vector[31:22] != 0) fail($sformatf("TXVECTOR bits 31:22 set: 0x%08h", s_tx_vector));
              if (s_tx_vector[1:0] != 0 || s_tx_vector[15:0] == 0)
                fail($sformatf("PSDU length %0d not a positive multiple of 4", s_tx_vector[15:0]));
            end
            phy_state = 1;
          end
        end
        1: begin
          if (s_tx_req !== 1'b1) ppdu_end(1'b1);
          else begin
            if (s_tx_vector !== ppdu_vector) fail("phy_tx_vector changed while phy_tx_req is high");
            preamble_left--;
            if (preamble_left <= 0) begin
              phy_state = 2;
              phy_tx_ready = ($urandom_range(99) < phy_ready_pct);
            end
          end
        end
        2: begin
          // A request that falls before the last beat is an abort, whatever
          // phy_tx_valid does on the same edge.
          if (s_tx_req !== 1'b1) begin
            phy_tx_ready = 1'b0;
            ppdu_end(1'b1);
          end else begin
            if (phy_tx_ready && s_tx_valid === 1'b1) begin
              psdu.push_back(s_tx_data[7:0]);
              psdu.push_back(s_tx_data[15:8]);
              if (!first_beat) first_beat = 1;
              beats_got++;
              cur_ready_cycles++;
              cur_accepted++;
            end else if (phy_tx_ready && first_beat) begin
              cur_ready_cycles++;
              underruns++;
              if (underruns <= 3) fail($sformatf("phy_tx_valid low with phy_tx_ready high after %0d beats", beats_got));
            end else if (phy_tx_ready && first_beat_check) begin
              // a PHY that starts its data right after the preamble
              first_beat = 1;
              underruns++;
              if (underruns <= 3) fail($sformatf("phy_tx_valid low at the first beat after a preamble of %0d phy_clk cycles",
                                                 preamble_cycles));
            end
            if (beats_got >= beats_needed) begin
              phy_tx_ready = 1'b0;
              t_last_beat = $realtime;
              fall_wait = 0;
              phy_state = 3;
            end else begin
              if (s_tx_vector !== ppdu_vector) fail("phy_tx_vector changed while phy_tx_req is high");
              phy_tx_ready = ($urandom_range(99) < phy_ready_pct);
            end
          end
        end
        3: begin
          if (s_tx_req !== 1'b1) begin
            if (t_req_fall - t_last_beat > 100.0)
              fail($sformatf("phy_tx_req fell %0.3f ns after the last beat", t_req_fall - t_last_beat));
            ppdu_end(1'b0);
          end else begin
            fall_wait++;
            if (fall_wait == 9) fail("phy_tx_req still high 100 ns after the last beat");
          end
        end
        default: phy_state = 0;
      endcase
    end
  end

  // The request register is set on core edge 2 after the boundary, and the
  // synchronizer's second flop drives the pin, so the pin rises on the second
  // phy_clk edge after it. Where a phy_clk edge falls within 50 ps of core
  // edge 2, either of the two candidate edges is taken.
  function automatic bit on_second_phy_edge(real t_register, real t_rise);
    real n;
    real edge_after;
    n = $floor((t_register - phy_origin) / PHY_PERIOD);
    edge_after = phy_origin + (n + 1.0) * PHY_PERIOD;
    if (edge_after - t_register < 0.05 || t_register - (edge_after - PHY_PERIOD) < 0.05)
      return (t_rise > edge_after - 0.01 && t_rise < edge_after + PHY_PERIOD + 0.01) ||
             (t_rise > edge_after + PHY_PERIOD - 0.01 && t_rise < edge_after + 2.0 * PHY_PERIOD + 0.01);
    return t_rise > edge_after + PHY_PERIOD - 0.01 && t_rise < edge_after + PHY_PERIOD + 0.01;
  endfunction

  // checks of one finished or cut-off PPDU against its expectation
  task automatic ppdu_end(bit aborted);
    int idx;
    int mode;
    int engine;
    int k;
    int count;
    bit raw;
    logic [31:0] crc;
    logic [31:0] want_digest;
    logic [31:0] word;
    int pos;
    int sub;
    phy_state = 0;
    ppdus_done++;
    if (ppdu_expect.size() == 0) begin
      fail($sformatf("unexpected PPDU, vector 0x%08h%s", ppdu_vector, aborted ? ", cut off" : ""));
      return;
    end
    idx = ppdu_expect.pop_front();
    mode = mem[idx][3:0];
    engine = mem[idx][9:4];
    k = mem[idx + 1];
    count = mem[idx + 3][15:0];
    raw = mem[idx + 3][31];
    want_digest = mem[idx + 4];

    if (mode == MODE_ABORT) begin
      if (!aborted) fail("PPDU completed where the reset should have cut it off");
      return;
    end
    if (aborted) begin
      fail($sformatf("PPDU cut off after %0d of %0d beats", beats_got, beats_needed));
      return;
    end

    // start of the PPDU
    case (mode)
      MODE_GRANT: begin
        real tb;
        real latency;
        int  k_seen;
        real limit;
        tb = snap_idle + real'((snap_sifs + k * snap_slot) * (snap_us_div + 1)) * core_period;
        latency = t_req_rise - tb;
        t_txop_request = tb + 2.0 * core_period;
        limit = real'(GRANT_CYCLES) * core_period;
        k_seen = $rtoi($floor((t_req_rise - snap_idle) / (real'((snap_us_div + 1)) * core_period) - snap_sifs) / snap_slot);
        if (latency < 0.0 || latency > limit) begin
          fail($sformatf("grant expected at boundary %0d (%0.3f ns): phy_tx_req rose %0.3f ns after it (near boundary %0d), limit %0.3f ns (%0d core cycles)",
                         k, tb, latency, k_seen, limit, GRANT_CYCLES));
        end else if (!on_second_phy_edge(tb + 2.0 * core_period, t_req_rise)) begin
          fail($sformatf("phy_tx_req rose at %0.3f ns, not on the second phy_clk edge after the request register (%0.3f ns)",
                         t_req_rise, tb + 2.0 * core_period));
        end else begin
          grants_timed++;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
      MODE_CONT, MODE_RESP: begin
        real unit;
        real gap;
        unit = real'(snap_now_us_div + 1) * core_period;
        gap = (t_req_rise - snap_rx_end) / unit;
        if (gap < real'(snap_now_sifs) || gap > real'(snap_now_sifs + 1))
          fail($sformatf("%s: phy_tx_req rose %0.3f us (%0.3f ns) after phy_rx_end, expected %0d to %0d us",
                         (mode == MODE_CONT) ? "TXOP continuation" : "BlockAck response", gap,
                         t_req_rise - snap_rx_end, snap_now_sifs, snap_now_sifs + 1));
      end
      MODE_RESP_LATE: begin
        // the eighth word is written in cycle 8 and the request registered
        // on edge 10; the pin follows on the second phy_clk edge after
        real t_register;
        t_register = snap_ba_end + real'(RESP_LATE_CYCLES) * core_period;
        if (!on_second_phy_edge(t_register, t_req_rise))
          fail($sformatf("BlockAck response after a late END: phy_tx_req rose %0.3f ns after the END, expected on the second phy_clk edge after core_clk edge %0d (%0.3f ns)",
                         t_req_rise - snap_ba_end, RESP_LATE_CYCLES, t_register));
      end
      MODE_NAV: begin
        real tb;
        tb = snap_nav_end + real'(snap_sifs + k * snap_slot) * 1000.0 * real'(snap_us_div + 1) * core_period / 1000.0;
        if (t_req_rise - tb < -2000.0 || t_req_rise - tb > 2000.0)
          fail($sformatf("grant after the NAV expected near boundary %0d: %0.3f ns off", k, t_req_rise - tb));
      end
      default: ;
    endcase

    // contents
    if (ppdu_vector !== mem[idx + 2])
      fail($sformatf("TXVECTOR 0x%08h, expected 0x%08h", ppdu_vector, mem[idx + 2]));
    if (psdu.size() != ppdu_vector[15:0]) fail($sformatf("PSDU of %0d bytes, vector says %0d", psdu.size(), ppdu_vector[15:0]));
    crc = 32'hFFFFFFFF;
    foreach (psdu[i]) crc = crc32_byte(crc, psdu[i]);
    crc = ~crc;

    if (raw) begin
      for (int i = 0; i < count; i++) begin
        word = {psdu[4*i+3], psdu[4*i+2], psdu[4*i+1], psdu[4*i]};
        if (4 * i + 3 < psdu.size() && word !== mem[idx + 5 + i])
          fail($sformatf("response word %0d is 0x%08h, expected 0x%08h", i + 1, word, mem[idx + 5 + i]));
      end
      return;
    end

    // aggregate: every subframe on its own, then the model's values
    pos = 0;
    sub = 0;
    while (pos + 4 <= psdu.size()) begin
      int mpdu_len;
      logic [31:0] fcs;
      logic [31:0] fcs_seen;
      word = {psdu[pos+3], psdu[pos+2], psdu[pos+1], psdu[pos]};
      if (word[31:24] != 8'h4E || word[3:0] != 0 || word[23:16] != crc8_delimiter(word[15:0])) begin
        fail($sformatf("subframe %0d: bad delimiter 0x%08h at byte %0d", sub, word, pos));
        break;
      end
      mpdu_len = word[15:4];
      if (mpdu_len < 5 || pos + 4 + mpdu_len > psdu.size()) begin
        fail($sformatf("subframe %0d: length %0d past the PSDU", sub, mpdu_len));
        break;
      end
      fcs = 32'hFFFFFFFF;
      for (int i = 0; i < mpdu_len - 4; i++) fcs = crc32_byte(fcs, psdu[pos + 4 + i]);
      fcs = ~fcs;
      fcs_seen = {psdu[pos+4+mpdu_len-1], psdu[pos+4+mpdu_len-2], psdu[pos+4+mpdu_len-3], psdu[pos+4+mpdu_len-4]};
      if (fcs_seen !== fcs) fail($sformatf("subframe %0d: FCS 0x%08h over the sent bytes is 0x%08h", sub, fcs_seen, fcs));
      for (int i = pos + 4 + mpdu_len; i < pos + 4 + ((mpdu_len + 3) & ~3); i++)
        if (psdu[i] != 0) fail($sformatf("subframe %0d: padding byte %0d not zero", sub, i));
      if (sub < count) begin
        if (word !== mem[idx + 5 + 2 * sub])
          fail($sformatf("subframe %0d: delimiter 0x%08h, expected 0x%08h", sub, word, mem[idx + 5 + 2 * sub]));
        if (fcs_seen !== mem[idx + 6 + 2 * sub])
          fail($sformatf("subframe %0d: FCS 0x%08h, expected 0x%08h (payload differs)", sub, fcs_seen, mem[idx + 6 + 2 * sub]));
      end
      pos += 4 + ((mpdu_len + 3) & ~3);
      sub++;
    end
    if (sub != count) fail($sformatf("aggregate of %0d subframes, expected %0d", sub, count));
    if (crc !== want_digest) fail($sformatf("PSDU CRC 0x%08h, expected 0x%08h", crc, want_digest));

    // airtime against the TXOP limit in force at the grant
    if (engine < ne && sub > 1) begin
      int limit;
      int air;
      limit = (t_req_rise - eng_limit_time[engine] > 100.0) ? eng_limit[engine]
              : ((eng_limit[engine] > eng_limit_prev[engine]) ? eng_limit[engine] : eng_limit_prev[engine]);
      limit = (limit == 0) ? 5484 : limit * 32;
      air = airtime_us(ppdu_vector[15:0], ppdu_vector[19:16]);
      if (air > limit) fail($sformatf("engine %0d sent %0d us of airtime over its TXOP limit of %0d us", engine, air, limit));
    end

    if (util_on) begin
      ready_cycles += cur_ready_cycles;
      accepted_beats += cur_accepted;
    end
  endtask

  // ------------------------------------------------------------------
  // receive MAC and medium
  // ------------------------------------------------------------------

  // With on_csr set, phy_cca falls one core_clk edge after a csr_clk edge, so
  // that the idle edge is a csr_clk edge, and so is every slot boundary while
  // US_DIV + 1 is even.
  task automatic set_cca(bit level, bit on_csr = 1'b0);
    @(posedge core_clk);
    #1.0;
    if (on_csr && csr_clk) begin
      @(posedge core_clk);
      #1.0;
    end
    phy_cca = level;
    if (!level) begin
      t_cca_fall = $realtime;
      t_idle = $realtime - 1.0 + 3.0 * core_period;
      idle_us_div = us_div;
      idle_slot = slot_us;
      idle_sifs = sifs_us;
    end
  endtask

  task automatic pulse_rx_end();
    @(posedge phy_clk);
    #0.1;
    phy_rx_end = 1'b1;
    t_rx_end = $realtime;
    @(posedge phy_clk);
    #0.1;
    phy_rx_end = 1'b0;
    repeat (8) @(posedge phy_clk);
  endtask

  // BlockAck responses at the PHY port. Word 1 is taken into the PHY FIFO at
  // the end of cycle 1 after its END is registered, and an idle PHY side
  // shows it on phy_tx_data at the latest on the fifth phy_clk edge after:
  // two stages of the busy synchronizer, which open the gated read side, two
  // stages of the pointer synchronizer and the output register.
  real t_ba_end = -1.0e9;

  always @(posedge core_clk)
    if (rxs_valid === 1'b1 && rxs_data[31:28] == 4'd5 && rxs_data[0]) t_ba_end = $realtime;

  always @(posedge phy_tx_valid) begin
    real t_rise;
    real latency;
    t_rise = $realtime;
    #0.1;
    latency = t_rise - t_ba_end;
    if (phy_tx_data === 16'h0094 && latency < 200.0) begin
      ba_timed++;
      if (latency < ba_latency_min) ba_latency_min = latency;
      if (latency > ba_latency_max) ba_latency_max = latency;
      if (latency > 2.0 * core_period + 5.0 * PHY_PERIOD + 0.01)
        fail($sformatf("BlockAck word 1 reached the PHY port %0.3f ns after its END, limit %0.3f ns",
                       latency, 2.0 * core_period + 5.0 * PHY_PERIOD));
    end
  end

  // Records are counted in core cycles: after a good MPDU record that changes
  // the station/TID pair, the next record waits until rxs_free_cycle.
  longint core_cycle = 0;
  longint rxs_free_cycle = 0;
  int     rxs_station = 0;
  int     rxs_pair = -1;

  always @(posedge core_clk) core_cycle++;

  task automatic send_records(int first, int count, int gap);
    logic [31:0] rec;
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #0.1;
      while (core_cycle + 1 < rxs_free_cycle) begin
        rxs_valid = 1'b0;
        @(posedge core_clk);
        #0.1;
      end
      rec = mem[first + i];
      case (rec[31:28])
        4'd1: rxs_pair = -1;
        4'd3: begin
          rxs_station = rec[20:16];
          rxs_pair = -1;
        end
        4'd4: begin
          if (rec[15] && rxs_pair != rxs_station * 8 + rec[14:12]) begin
            rxs_pair = rxs_station * 8 + rec[14:12];
            rxs_free_cycle = core_cycle + 1 + 4;
          end
        end
        default: ;
      endcase
      rxs_valid = 1'b1;
      rxs_data = rec;
      if (mem[first + i][31:28] == 4'd6) t_nav_end = $realtime + real'(mem[first + i][15:0]) * 1000.0 * real'(us_div + 1) * core_period / 1000.0;
      for (int g = 0; g < gap; g++) begin
        @(posedge core_clk);
        #0.1;
        rxs_valid = 1'b0;
      end
    end
    @(posedge core_clk);
    #0.1;
    rxs_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  task automatic do_reset(int domain, int cycles, int mode, int offset_ps);
    if (mode == RESET_RISE) begin
      case (domain)
        DOM_CORE: rst_core_n = 1'b1;
        DOM_CSR:  begin rst_csr_n = 1'b1; csr_defaults(); end
        DOM_PHY:  rst_phy_n = 1'b1;
        default:  rst_dma_n = 1'b1;
      endcase
      return;
    end

    // Keep the pin off the edge on which the case arrived here, so the edge
    // counts of the reset checks are not a race.
    if (mode != RESET_RELEASE) begin
      if (mode == RESET_NEAR_DMA) begin
        @(posedge dma_clk);
        #(DMA_PERIOD - offset_ps / 1000.0);
      end else begin
        #0.37;
      end
      case (domain)
        DOM_CORE: rst_core_n = 1'b0;
        DOM_CSR:  rst_csr_n = 1'b0;
        DOM_PHY:  rst_phy_n = 1'b0;
        default:  rst_dma_n = 1'b0;
      endcase
      if (mode == RESET_ASSERT) return;
    end
    for (int i = 0; i < cycles; i++) begin
      case (domain)
        DOM_CORE: @(posedge core_clk);
        DOM_CSR:  @(posedge csr_clk);
        DOM_PHY:  @(posedge phy_clk);
        default:  @(posedge dma_clk);
      endcase
    end
    repeat (4) @(posedge core_clk);
    case (domain)
      DOM_CORE: begin @(posedge core_clk); #(core_period / 2.0); rst_core_n = 1'b1; end
      DOM_CSR:  begin @(posedge csr_clk); #(core_period / 2.0); rst_csr_n = 1'b1; csr_defaults(); end
      DOM_PHY:  begin @(posedge phy_clk); #(PHY_PERIOD / 2.0); rst_phy_n = 1'b1; end
      default:  begin @(posedge dma_clk); #(DMA_PERIOD / 2.0); rst_dma_n = 1'b1; end
    endcase
  endtask

  // ------------------------------------------------------------------
  // waits with a deadline
  // ------------------------------------------------------------------

  task automatic wait_event(int kind, int value, int value2);
    real deadline;
    deadline = $realtime + 3.0e6;
    case (kind)
      EV_REQ_RISE: begin
        while (phy_state == 0 && $realtime < deadline) @(posedge phy_clk);
        if (phy_state == 0) fail("no phy_tx_req");
      end
      EV_PHY_BEATS: begin
        while (!(phy_state == 2 && beats_got >= value) && $realtime < deadline) @(posedge phy_clk);
        if (beats_got < value) fail($sformatf("PHY did not reach %0d beats", value));
      end
      EV_HOST_BEATS: begin
        while (host_beats - host_mark < value && $realtime < deadline) @(posedge dma_clk);
        if (host_beats - host_mark < value) fail($sformatf("host did not deliver %0d payload words", value));
      end
      EV_BOUNDARY: begin
        real target;
        target = boundary_time(value) + $signed(value2) / 1000.0;
        if (target < $realtime) fail($sformatf("boundary %0d plus %0d ps already past", value, $signed(value2)));
        else #(target - $realtime);
      end
      EV_REQ_OFFER: begin
        do @(posedge dma_clk); while (dma_req_valid !== 1'b1 && $realtime < deadline);
        if (dma_req_valid !== 1'b1) fail("no payload request offered");
      end
      EV_DRAINED: begin
        deadline = $realtime + value * 1000.0;
        while ((host_pending() > 0 || dma_pl_valid) && $realtime < deadline) @(posedge dma_clk);
        if (host_pending() > 0) fail($sformatf("%0d payload requests still owed, dma_pl_ready did not return", host_pending()));
      end
      EV_MARK: host_mark = host_beats;
      EV_AFTER_RXEND: begin
        // phy_rx_end is sampled on the phy_clk edge after the bench raised
        // it, and the core's synchronizer takes it on the first core_clk edge
        // after that (edge c1). Go to 0.5 ns after edge c1 + value, so that a
        // record sent next is registered on edge c1 + value + 2.
        real p;
        real c1;
        real target;
        p = t_rx_end - 0.1 + PHY_PERIOD;
        c1 = 5.0 + ($floor((p - 5.0) / core_period + 1.0e-6) + 1.0) * core_period;
        target = c1 + real'(value) * core_period + 0.5;
        if (target < $realtime) fail($sformatf("edge %0d after phy_rx_end already past", value));
        else #(target - $realtime);
      end
      EV_PPDU_END: begin
        while (phy_state != 0 && $realtime < deadline) @(posedge phy_clk);
      end
      default: fail($sformatf("unknown event %0d", kind));
    endcase
  endtask

  // ------------------------------------------------------------------
  // wake events on an idle core
  // ------------------------------------------------------------------

  // With +core_idle the idle run ends with one port event at a time, each at
  // a set cycle of a microsecond while only the microsecond tick opens the
  // core gate, and with quiet spans between them. quiet and wake_event
  // mark these for the probes of tb/bind, which also check that the core
  // gate was closed when each event came.
  bit    quiet = 1'b0;
  int    wake_event = 0;
  string wake_name = "";

  // core_clk edge at which microsecond m after the last idle edge starts
  function automatic real us_start(int m);
    return t_idle + real'(m * (idle_us_div + 1)) * core_period;
  endfunction

  // to the edge a given number of cycles into the next microsecond
  task automatic to_us_cycle(int cycle);
    int m;
    m = $rtoi(($realtime - t_idle) / ((idle_us_div + 1) * core_period)) + 1;
    #(us_start(m) + real'(cycle) * core_period - $realtime);
    #0.1;
  endtask

  // the first microseconds after an event are left out
  task automatic quiet_span(int us);
    #3000.0;
    quiet = 1'b1;
    #(real'(us) * 1000.0);
    quiet = 1'b0;
  endtask

  task automatic mark_event(int id, string name);
    wake_name = name;
    wake_event = id;
    $display("WAKE %0d %s at %0.3f ns", id, name, $realtime);
  endtask

  task automatic rxs_record(logic [31:0] record);
    rxs_valid = 1'b1;
    rxs_data = record;
    @(posedge core_clk);
    #0.1;
    rxs_valid = 1'b0;
    rxs_data = '0;
  endtask

  // the AXI4-Lite inputs change in the first or the second core_clk cycle
  // of a csr_clk cycle
  task automatic axi_write_phase(logic [11:0] addr, logic [31:0] data, int phase);
    @(posedge csr_clk);
    #(phase * core_period);
    axi_write(addr, data, 0);
  endtask

  localparam logic [31:0] NAV_RECORD = 32'h6000_0BB8;

  // The gate opens on the two edges after the tick and is closed from the
  // third, so the first record comes in the cycle after the last open edge
  // and the second in the cycle after the first closed one.
  localparam int TICK_LAST_OPEN = 1;

  task automatic core_idle_events();
    logic [31:0] cfg0;

    // CCA busy, NAV clear, engines at zero and rings empty
    quiet_span(20);

    // lone CCA pulse: both CCA terms
    to_us_cycle(60);
    mark_event(1, "CCA pulse");
    set_cca(1'b0);
    repeat (3) @(posedge core_clk);
    set_cca(1'b1);
    quiet_span(10);

    // register writes on either core_clk phase of the csr_clk cycle
    axi_read(12'h100, cfg0);
    to_us_cycle(50);
    mark_event(2, "ENG_CFG write, first core_clk cycle");
    axi_write_phase(12'h100, cfg0, 0);
    quiet_span(5);
    to_us_cycle(50);
    mark_event(3, "ENG_CFG write, second core_clk cycle");
    axi_write_phase(12'h100, cfg0, 1);
    quiet_span(10);

    // receive status right at the gate's close: NAV records
    to_us_cycle(TICK_LAST_OPEN);
    mark_event(4, "rxs_valid in the cycle after the last open edge");
    rxs_record(NAV_RECORD);
    quiet_span(5);
    to_us_cycle(TICK_LAST_OPEN + 1);
    mark_event(5, "rxs_valid in the cycle after the first closed edge");
    rxs_record(NAV_RECORD);
    quiet_span(10);

    // CCA under NAV: the medium stays busy, so only the TXOP controller's term
    to_us_cycle(60);
    mark_event(6, "CCA fall under NAV");
    phy_cca = 1'b0;
    quiet_span(10);

    // domain resets alone, CCA idle
    to_us_cycle(40);
    mark_event(7, "rst_phy_n alone");
    do_reset(DOM_PHY, 4, RESET_PULSE, 0);
    quiet_span(10);
    to_us_cycle(40);
    mark_event(8, "rst_dma_n alone");
    do_reset(DOM_DMA, 4, RESET_PULSE, 0);
    quiet_span(10);

    to_us_cycle(60);
    mark_event(9, "CCA rise under NAV");
    phy_cca = 1'b1;
    quiet_span(10);

    to_us_cycle(40);
    mark_event(10, "rst_csr_n alone");
    do_reset(DOM_CSR, 4, RESET_PULSE, 0);
    quiet_span(10);

    // receive end: the TXOP controller then counts 63 us
    to_us_cycle(60);
    mark_event(11, "phy_rx_end");
    pulse_rx_end();
    wake_event = 0;
    #2000.0;
  endtask

  // ------------------------------------------------------------------
  // summary watch
  // ------------------------------------------------------------------

  // From the start of a watch to its end every descriptor transfer and
  // ENG_CFG write is a change, and a process of its own reads ENG_STAT of
  // the changed engines to see their summaries become valid. An engine's
  // first change must be a descriptor for an empty ring or a write over a
  // ring that is not empty, so that bit 29 stays low until the summary that
  // the change requires is written. The bound is SUMMARY_CYCLES, and
  // SUMMARY_STEP_CYCLES for each other engine that waits at the change or
  // changes before the summary is valid. The reads show a summary valid
  // later than it is, so the count can only come out too high, and a summary
  // that the reads show late is late.
  bit  summary_watch = 1'b0;
  bit  watch_reading = 1'b0;
  bit  watch_used [MAX_ENGINES];
  bit  watch_open [MAX_ENGINES];
  bit  watch_again [MAX_ENGINES];
  bit  watch_write [MAX_ENGINES];
  bit  watch_late [MAX_ENGINES];
  bit  watch_due_read [MAX_ENGINES];
  real watch_change_at [MAX_ENGINES];
  real watch_invalid [MAX_ENGINES];
  real watch_valid [MAX_ENGINES];
  int  watch_at_change [MAX_ENGINES];
  bit  watch_met [MAX_ENGINES][MAX_ENGINES];
  int  watch_count = 0;

  // core_clk edge m is at 5 ns + m periods, and the even ones are csr_clk edges
  function automatic real core_edge(longint m);
    return 5.0 + real'(m) * core_period;
  endfunction

  function automatic longint edge_index(real t);
    return longint'($floor((t - 5.0) / core_period + 0.5));
  endfunction

  function automatic longint first_edge_after(real t);
    return longint'($floor((t - 5.0) / core_period + 1.0e-5)) + 1;
  endfunction

  // core_clk edges after the engine's change up to the edge at t
  function automatic int edges_after(int engine, real t);
    return int'(edge_index(t) - first_edge_after(watch_change_at[engine]) + 1);
  endfunction

  function automatic int watch_others(int engine);
    int n;
    n = 0;
    for (int j = 0; j < ne; j++) n += int'(watch_met[engine][j]);
    return n;
  endfunction

  function automatic int watch_bound(int engine);
    return SUMMARY_CYCLES + SUMMARY_STEP_CYCLES * watch_others(engine);
  endfunction

  // the edge on which the summary must be valid at the latest
  function automatic longint watch_due(int engine);
    return first_edge_after(watch_change_at[engine]) + longint'(watch_bound(engine)) - 1;
  endfunction

  // A further change of an engine is not timed, and the engine counts as
  // waiting to the end of the watch.
  function automatic void watch_change(int engine, real t, bit write);
    if (!summary_watch || engine >= ne) return;
    for (int j = 0; j < ne; j++) if (watch_open[j] && j != engine) watch_met[j][engine] = 1'b1;
    if (watch_used[engine]) begin
      watch_again[engine] = 1'b1;
      return;
    end
    watch_at_change[engine] = 0;
    for (int j = 0; j < ne; j++) begin
      watch_met[engine][j] = (watch_open[j] || watch_again[j]) && j != engine;
      watch_at_change[engine] += int'(watch_met[engine][j]);
    end
    watch_used[engine] = 1'b1;
    watch_open[engine] = 1'b1;
    watch_write[engine] = write;
    watch_late[engine] = 1'b0;
    watch_due_read[engine] = 1'b0;
    watch_change_at[engine] = t;
    watch_invalid[engine] = t;
    watch_valid[engine] = 0.0;
    watch_count++;
  endfunction

  function automatic void watch_clear();
    for (int e = 0; e < MAX_ENGINES; e++) begin
      watch_used[e] = 1'b0;
      watch_open[e] = 1'b0;
      watch_again[e] = 1'b0;
      for (int j = 0; j < MAX_ENGINES; j++) watch_met[e][j] = 1'b0;
    end
    watch_count = 0;
  endfunction

  // A read takes its address on a csr_clk edge and shows the core state
  // after the next core_clk edge, and the next read follows three csr_clk
  // cycles later. The engines are read in turn, except that one near its due
  // edge is read to show the state after that edge, or after the edge before
  // where the due edge is a csr_clk edge. A summary not seen there is either
  // late or not shown within its bound, and both fail.
  real t_csr_edge = 0.0;

  always @(posedge csr_clk) t_csr_edge = $realtime;

  initial begin
    int          rr;
    int          pick;
    longint      address;
    longint      due_address;
    longint      next_address;
    real         t_state;
    logic [31:0] data;
    rr = 0;
    forever begin
      wait (summary_watch);
      watch_reading = 1'b1;
      next_address = edge_index(t_csr_edge) + 2;
      pick = -1;
      due_address = 0;
      for (int e = 0; e < ne; e++) begin
        if (watch_open[e] && !watch_due_read[e]) begin
          address = watch_due(e) - 1;
          if (address % 2 != 0) address--;
          if (pick < 0 || address < due_address) begin
            pick = e;
            due_address = address;
          end
        end
      end
      if (pick >= 0 && due_address < next_address + 6) begin
        watch_due_read[pick] = 1'b1;
        while (edge_index(t_csr_edge) < due_address - 2) begin
          @(posedge csr_clk);
          #0.1;
        end
      end else begin
        pick = -1;
        for (int i = 0; i < ne && pick < 0; i++) if (watch_open[(rr + i) % ne]) pick = (rr + i) % ne;
        if (pick >= 0) rr = (pick + 1) % ne;
      end
      if (pick < 0) begin
        watch_reading = 1'b0;
        @(posedge csr_clk);
        #0.1;
        continue;
      end
      axi_read(12'h104 + 12'(8 * pick), data);
      t_state = $realtime - 0.1 - 3.0 * core_period;
      watch_reading = 1'b0;

      // A write clears the old summary on the third core_clk edge after it,
      // and no walk ends within 16.
      if (!watch_open[pick] || edges_after(pick, t_state) < 16) continue;
      if (data[29] === 1'b1) begin
        watch_valid[pick] = t_state;
        watch_open[pick] = 1'b0;
      end else begin
        watch_invalid[pick] = t_state;
        watch_due_read[pick] = 1'b0;
        if (edge_index(t_state) >= watch_due(pick)) begin
          fail($sformatf("summary of engine %0d not valid on core_clk edge %0d after its %0s at %0.3f ns, bound %0d for %0d others waiting",
                         pick, edges_after(pick, t_state), watch_write[pick] ? "ENG_CFG write" : "descriptor transfer",
                         watch_change_at[pick], watch_bound(pick), watch_others(pick)));
          watch_late[pick] = 1'b1;
          watch_open[pick] = 1'b0;
        end
      end
    end
  end

  // every change of the watch against its bound
  task automatic watch_end();
    real deadline;
    int  worst;
    int  worst_high;
    int  most;
    int  over_strict;
    bit  open;
    while (desc_sent < desc_posted) @(posedge dma_clk);
    deadline = $realtime + real'(SUMMARY_CYCLES + SUMMARY_STEP_CYCLES * (ne - 1) + 100) * core_period;
    do begin
      open = 1'b0;
      for (int e = 0; e < ne; e++) open |= watch_open[e];
      if (open) @(posedge csr_clk);
    end while (open && $realtime < deadline);
    summary_watch = 1'b0;
    wait (!watch_reading);
    worst = -1;
    worst_high = 0;
    most = 0;
    over_strict = 0;
    for (int e = 0; e < ne; e++) begin
      int low;
      int high;
      int bound;
      if (!watch_used[e]) continue;
      bound = watch_bound(e);
      low = (watch_invalid[e] > watch_change_at[e]) ? edges_after(e, watch_invalid[e]) + 1 : 1;
      if (watch_open[e]) begin
        fail($sformatf("summary of engine %0d not seen valid after its change at %0.3f ns", e, watch_change_at[e]));
        continue;
      end
      if (watch_late[e]) continue;
      high = edges_after(e, watch_valid[e]);
      $display("SUMMARY engine %0d, %0s at %0.3f ns: valid on core_clk edge %0d to %0d, bound %0d for %0d others waiting, %0d at the change",
               e, watch_write[e] ? "ENG_CFG write" : "descriptor", watch_change_at[e], low, high, bound, watch_others(e), watch_at_change[e]);
      if (high > bound)
        fail($sformatf("summary of engine %0d valid on core_clk edge %0d to %0d after its change, bound %0d: not shown within it",
                       e, low, high, bound));
      if (worst < 0 || high - bound > worst_high - watch_bound(worst)) begin
        worst = e;
        worst_high = high;
      end
      if (watch_others(e) > most) most = watch_others(e);
      if (low - SUMMARY_CYCLES - SUMMARY_STEP_CYCLES * watch_at_change[e] > over_strict)
        over_strict = low - SUMMARY_CYCLES - SUMMARY_STEP_CYCLES * watch_at_change[e];
    end
    if (worst >= 0)
      $display("RESULT %s: summary watch of %0d changes, up to %0d others waiting: engine %0d valid by core_clk edge %0d, bound %0d; %0d cycles past a count taken at the change",
               test_name, watch_count, most, worst, worst_high, watch_bound(worst), over_strict);
    watch_clear();
  endtask

  // ------------------------------------------------------------------
  // case interpreter
  // ------------------------------------------------------------------

  real watchdog_ns = 1.0e6;
  real watchdog_at = 1.0e6;
  real t_last_desc = 0.0;

  string cases_dir = "tests/cases";

  // Case files that the run plays after the first (+then=NAME,NAME), each
  // from the resets of all four domains as the first is.
  string chain [$];

  // loads a case file; 0 if it is none for this bench
  function automatic bit load_case(string name);
    string path;
    for (int i = 0; i < MEM_WORDS; i++) mem[i] = '0;
    test_name = name;
    path = {cases_dir, "/", name, ".hex"};
    $readmemh(path, mem);
    if (mem[0] !== CASE_MAGIC) begin
      fail($sformatf("case file %s missing or not a case", path));
      return 1'b0;
    end else if (mem[4][31:24] != OP_PERIOD) begin
      // the first command states the core_clk period that the case is written for
      fail($sformatf("case file %s states no core_clk period", path));
      return 1'b0;
    end
    watchdog_ns = real'(mem[1]) * 1000.0;
    watchdog_at = $realtime + 1.0 + watchdog_ns;
    void'($urandom(mem[2]));
    num_vif = mem[3];
    ne = 4 * num_vif;
    if (num_vif < 6 || num_vif > 10) begin
      fail($sformatf("case file %s written for %0d VIFs", path, num_vif));
      return 1'b0;
    end
    for (int e = 0; e < MAX_ENGINES; e++) begin
      eng_limit[e] = 0;
      eng_limit_prev[e] = 0;
      eng_limit_time[e] = 0.0;
    end
    idle_us_div = us_div;
    idle_slot = slot_us;
    idle_sifs = sifs_us;
    return 1'b1;
  endfunction

  // all four resets and the bench's settings as at the start of a run
  task automatic chain_reset();
    @(posedge core_clk);
    #0.37;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    rst_phy_n = 1'b0;
    rst_dma_n = 1'b0;
    #200.0;
    csr_defaults();
    phy_ready_pct = 100;
    cpl_ready_pct = 100;
    pl_valid_pct = 100;
    req_ready_pct = 100;
    preamble_cycles = 80;
    util_on = 0;
    req_check = 1'b1;
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_dma_n = 1'b1;
    repeat (270) @(posedge core_clk);
  endtask

  initial begin
    string first;
    string then_list;
    logic [31:0] w;
    logic [31:0] data;
    int op;
    int arg;

    if (!$value$plusargs("test=%s", first)) first = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if ($value$plusargs("then=%s", then_list)) begin
      int start;
      start = 0;
      for (int i = 0; i <= then_list.len(); i++) begin
        if (i == then_list.len() || then_list[i] == ",") begin
          if (i > start) chain.push_back(then_list.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    if (!load_case(first)) finish_run();

    #200.0;
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_dma_n = 1'b1;

    // the scoreboard clears its agreements for 256 core cycles after reset
    repeat (270) @(posedge core_clk);

    pc = 4;
    forever begin
      w = mem[pc];
      op = w[31:24];
      arg = w[23:0];
      case (op)
        OP_END: begin
          if ($test$plusargs("core_idle")) core_idle_events();
          #2000.0;
          if (ppdu_expect.size() > 0) fail($sformatf("%0d expected PPDUs never came", ppdu_expect.size()));
          if (cpl_expect.size() > 0) fail($sformatf("%0d expected completions never came, first 0x%08h", cpl_expect.size(), cpl_expect[0]));
          if (cpl_early.size() > 0) fail($sformatf("%0d unexpected completions, first 0x%08h", cpl_early.size(), cpl_early[0]));
          if (req_expect.size() > 0) fail($sformatf("%0d expected payload requests never came", req_expect.size()));
          if (req_check && req_early.size() > 0) fail($sformatf("%0d unexpected payload requests", req_early.size()));
          if (desc_queue.size() > 0) fail("descriptors never taken");
          if (chain.size() > 0) begin
            chain_reset();
            if (!load_case(chain.pop_front())) finish_run();
            $display("CASE %s at %0.3f us", test_name, $realtime / 1000.0);
            pc = 4;
            continue;
          end
          finish_run();
        end
        OP_WR: begin
          axi_write(mem[pc + 1][11:0], mem[pc + 2], arg);
          pc += 3;
        end
        OP_RD: begin
          axi_read(mem[pc + 1][11:0], data);
          if ((data & mem[pc + 3]) !== (mem[pc + 2] & mem[pc + 3]))
            fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                           mem[pc + 1][11:0], data, mem[pc + 2], mem[pc + 3]));
          pc += 4;
        end
        OP_WR_AT: begin
          // a write that the slave commits on the edge of slot boundary k
          real t_edge;
          t_edge = boundary_time(mem[pc + 1]);
          if (edge_index(t_edge) % 2 != 0)
            fail($sformatf("boundary %0d at %0.3f ns is no csr_clk edge, so no write can commit on it", mem[pc + 1], t_edge));
          else if (t_edge - 2.0 * core_period < $realtime)
            fail($sformatf("boundary %0d too close for a write to commit on its edge", mem[pc + 1]));
          else begin
            while ($realtime < t_edge - 2.0 * core_period - 0.01) @(posedge core_clk);
            #0.2;
            axi_write(mem[pc + 2][11:0], mem[pc + 3], 0);
            if (t_write_commit < t_edge - 0.05 || t_write_commit > t_edge + 0.05)
              fail($sformatf("write to 0x%03h committed at %0.3f ns, not on the edge of boundary %0d at %0.3f ns",
                             mem[pc + 2][11:0], t_write_commit, mem[pc + 1], t_edge));
          end
          pc += 4;
        end
        OP_AXI_SAME: begin
          axi_same(mem[pc + 1][11:0], mem[pc + 2], data);
          if (data !== mem[pc + 3])
            fail($sformatf("read beside a write of 0x%03h gave 0x%08h, expected the old 0x%08h", mem[pc + 1][11:0], data, mem[pc + 3]));
          pc += 4;
        end
        OP_DESC: begin
          desc_fast[desc_posted] = arg[8];
          desc_posted++;
          desc_queue.push_back({arg[5:0], mem[pc + 2], mem[pc + 1]});
          pc += 3;
        end
        OP_DESC_SYNC: begin
          real deadline;
          deadline = $realtime + 1.0e6;
          while ((desc_sent < desc_posted) && $realtime < deadline) @(posedge dma_clk);
          if (desc_sent < desc_posted) fail($sformatf("%0d descriptors not taken", desc_posted - desc_sent));
          t_last_desc = $realtime;
          // the ring and its summary follow the crossing a few core cycles later
          #500.0;
          pc += 1;
        end
        OP_CCA: begin
          set_cca(arg[0], arg[1]);
          pc += 1;
        end
        OP_WAIT_NS: begin
          #(real'(mem[pc + 1]));
          pc += 2;
        end
        OP_PPDU: begin
          ppdu_expect.push_back(pc);
          pc += 5 + (mem[pc + 3][31] ? mem[pc + 3][15:0] : 2 * mem[pc + 3][15:0]);
        end
        OP_WAIT_PPDU: begin
          real deadline;
          deadline = $realtime + real'(arg) * 1000.0;
          while ((ppdu_expect.size() > 0 || phy_state != 0) && $realtime < deadline) @(posedge phy_clk);
          if (ppdu_expect.size() > 0) begin
            fail($sformatf("expected PPDU did not come within %0d us", arg));
            ppdu_expect.delete();
          end
          pc += 1;
        end
        OP_RXS: begin
          send_records(pc + 1, arg[7:0], arg[15:8]);
          pc += 1 + arg[7:0];
        end
        OP_RXEND: begin
          pulse_rx_end();
          pc += 1;
        end
        OP_RXEND_AT: begin
          // phy_rx_end on the first phy_clk edge after a time counted from
          // the request register of the TXOP's first PPDU
          real target;
          target = t_txop_request + real'(mem[pc + 1]) / 1000.0;
          if (target < $realtime) fail($sformatf("phy_rx_end due at %0.3f ns, already past", target));
          else #(target - $realtime);
          pulse_rx_end();
          $display("RXEND %0.3f ns after the TXOP's first request register", t_rx_end - t_txop_request);
          pc += 2;
        end
        OP_CPL: begin
          expect_completion(mem[pc + 1]);
          pc += 2;
        end
        OP_CPL_SYNC: begin
          real deadline;
          deadline = $realtime + real'(arg) * 1000.0;
          while (cpl_expect.size() > 0 && $realtime < deadline) @(posedge dma_clk);
          if (cpl_expect.size() > 0) begin
            fail($sformatf("%0d completions missing, first 0x%08h", cpl_expect.size(), cpl_expect[0]));
            cpl_expect.delete();
          end
          if (cpl_early.size() > 0) begin
            fail($sformatf("unexpected completion 0x%08h", cpl_early[0]));
            cpl_early.delete();
          end
          pc += 1;
        end
        OP_REQ: begin
          if (req_check) expect_request({mem[pc + 2][17:16], mem[pc + 2][15:0], mem[pc + 1]});
          pc += 3;
        end
        OP_REQCHK: begin
          req_check = arg[0];
          req_expect.delete();
          req_early.delete();
          pc += 1;
        end
        OP_RESET: begin
          if (mem[pc + 2] == RESET_BACKGROUND) begin
            int bg_domain;
            int bg_cycles;
            bg_domain = arg[1:0];
            bg_cycles = mem[pc + 1];
            fork
              do_reset(bg_domain, bg_cycles, RESET_PULSE, 0);
            join_none
          end else begin
            do_reset(arg[1:0], mem[pc + 1], mem[pc + 2], mem[pc + 3]);
          end
          pc += 4;
        end
        OP_WAIT_EV: begin
          wait_event(arg, mem[pc + 1], mem[pc + 2]);
          pc += 3;
        end
        OP_SET: begin
          case (arg)
            KNOB_PHY_READY: phy_ready_pct = mem[pc + 1];
            KNOB_CPL_READY: cpl_ready_pct = mem[pc + 1];
            KNOB_PL_VALID:  pl_valid_pct = mem[pc + 1];
            KNOB_PREAMBLE:  preamble_cycles = mem[pc + 1];
            KNOB_REQ_READY: req_ready_pct = mem[pc + 1];
            KNOB_UTIL:      util_on = mem[pc + 1];
            KNOB_FIRST_BEAT: first_beat_check = mem[pc + 1];
            default: fail("unknown setting");
          endcase
          pc += 2;
        end
        OP_NOREQ: begin
          real stop_at;
          stop_at = $realtime + real'(mem[pc + 1]);
          while ($realtime < stop_at) begin
            @(posedge phy_clk);
            if (phy_tx_req === 1'b1) begin
              fail("phy_tx_req where no transmission is due");
              break;
            end
          end
          pc += 2;
        end
        OP_REQ_AFTER: begin
          // the request of the next PPDU within a bound of the last descriptor
          real deadline;
          deadline = t_last_desc + real'(mem[pc + 1]) / 1000.0;
          while (phy_state == 0 && $realtime < deadline) @(posedge phy_clk);
          if (phy_state == 0 || t_req_rise > deadline)
            fail($sformatf("no request within %0.3f ns of the descriptor", real'(mem[pc + 1]) / 1000.0));
          pc += 2;
        end
        OP_SUMMARY_DUE: begin
          // a lone engine waiting at zero expires at the first boundary at
          // or after its summary is due
          real t_change;
          real t_due;
          real t_limit;
          int  k;

          // bit 1 starts a watch of every change instead, and bit 2 ends it
          if (arg[1]) begin
            watch_clear();
            summary_watch = 1'b1;
          end
          if (arg[2]) watch_end();
          if (arg[2:1] != 2'd0) begin
            pc += 1;
            continue;
          end

          if (!arg[0]) while (desc_sent < desc_posted) @(posedge dma_clk);
          t_change = arg[0] ? t_cfg_written : t_desc_taken;
          t_due = t_change + SUMMARY_CYCLES * core_period - 0.01;
          k = 1;
          while (boundary_time(k) < t_due) k++;
          // the grant's own bound at the pin after that boundary
          t_limit = boundary_time(k) + real'(GRANT_CYCLES) * core_period;
          while (!(phy_state != 0 && t_req_rise > t_change) && $realtime < t_limit + 100.0) @(posedge phy_clk);
          if (!(phy_state != 0 && t_req_rise > t_change) || t_req_rise > t_limit)
            fail($sformatf("summary late: no request by boundary %0d, the first %0d core cycles after the %0s at %0.3f ns",
                           k, SUMMARY_CYCLES, arg[0] ? "ENG_CFG write" : "descriptor transfer", t_change));
          pc += 1;
        end
        OP_PERIOD: begin
          int bench_ps;
          bench_ps = $rtoi(core_period * 1000.0 + 0.5);
          if (arg != bench_ps) begin
            fail($sformatf("case file %s written for a core_clk period of %0d ps, the bench runs at %0d ps",
                           {cases_dir, "/", test_name, ".hex"}, arg, bench_ps));
            finish_run();
          end
          pc += 1;
        end
        OP_STEP: begin
          $display("STEP %0d at %0.3f us", arg, $realtime / 1000.0);
          pc += 1;
        end
        OP_FIGURE: begin
          if (ready_cycles > 0.0)
            $display("FIGURE phy_util_pct %0d", $rtoi($floor(100.0 * accepted_beats / ready_cycles)));
          else begin
            fail("no PHY beats for the utilization figure");
            $display("FIGURE phy_util_pct 0");
          end
          pc += 1;
        end
        default: begin
          fail($sformatf("unknown command 0x%08h at word %0d", w, pc));
          finish_run();
        end
      endcase
    end
  end

  // watchdog, moved on by each case of a chain
  initial begin
    #1.0;
    while ($realtime < watchdog_at) #(watchdog_at - $realtime);
    fail($sformatf("watchdog: case not finished after %0.1f us", watchdog_ns / 1000.0));
    finish_run();
  end

endmodule
