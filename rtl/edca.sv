// EDCA transmit scheduler of the access-point MAC
module edca
  import edca_pkg::*;
#(
  parameter int NUM_VIF = 6
) (
  input  logic                   core_clk,
  input  logic                   csr_clk,
  input  logic                   phy_clk,
  input  logic                   dma_clk,
  input  logic                   rst_core_n,
  input  logic                   rst_csr_n,
  input  logic                   rst_phy_n,
  input  logic                   rst_dma_n,

  // PHY
  output logic                   phy_tx_req,
  output logic [31:0]            phy_tx_vector,
  output logic [15:0]            phy_tx_data,
  output logic                   phy_tx_valid,
  input  logic                   phy_tx_ready,
  input  logic                   phy_cca,
  input  logic                   phy_rx_end,

  // DMA descriptors
  input  logic                   dma_desc_valid,
  output logic                   dma_desc_ready,
  input  logic [5:0]             dma_desc_queue,
  input  logic [63:0]            dma_desc_data,

  // DMA payload requests
  output logic                   dma_req_valid,
  input  logic                   dma_req_ready,
  output logic [1:0]             dma_req_ac,
  output logic [31:0]            dma_req_addr,
  output logic [15:0]            dma_req_len,

  // DMA payload
  input  logic                   dma_pl_valid,
  output logic                   dma_pl_ready,
  input  logic [1:0]             dma_pl_ac,
  input  logic [31:0]            dma_pl_data,
  input  logic                   dma_pl_last,

  // DMA completions
  output logic                   dma_cpl_valid,
  input  logic                   dma_cpl_ready,
  output logic [31:0]            dma_cpl_data,

  // AXI4-Lite
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  // receive status
  input  logic                   rxs_valid,
  input  logic [31:0]            rxs_data,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int NE = 4 * NUM_VIF;
  localparam int RD = ring_depth(NUM_VIF);

  // chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  logic core_rst_n;
  logic csr_rst_n;
  logic phy_rst_n;
  logic dma_rst_n;

  reset_sync u_rst_core (.clk(core_clk), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  reset_sync u_rst_csr  (.clk(csr_clk),  .rst_in_n(rst_csr_n),  .test_mode(test_mode), .rst_out_n(csr_rst_n));
  reset_sync u_rst_phy  (.clk(phy_clk),  .rst_in_n(rst_phy_n),  .test_mode(test_mode), .rst_out_n(phy_rst_n));
  reset_sync u_rst_dma  (.clk(dma_clk),  .rst_in_n(rst_dma_n),  .test_mode(test_mode), .rst_out_n(dma_rst_n));

  // Each side of a crossing is also cleared by the other side's reset, seen
  // through a synchronizer of its own clock so that the clear is never
  // asynchronous to the logic it clears.
  logic phy_rst_in_core_n;
  logic dma_rst_in_core_n;
  logic core_rst_in_phy_n;
  logic core_rst_in_dma_n;

  reset_sync u_rst_phy_core (.clk(core_clk), .rst_in_n(rst_phy_n),  .test_mode(test_mode), .rst_out_n(phy_rst_in_core_n));
  reset_sync u_rst_dma_core (.clk(core_clk), .rst_in_n(rst_dma_n),  .test_mode(test_mode), .rst_out_n(dma_rst_in_core_n));
  reset_sync u_rst_core_phy (.clk(phy_clk),  .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_in_phy_n));
  reset_sync u_rst_core_dma (.clk(dma_clk),  .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_rst_in_dma_n));

  // ------------------------------------------------------------------
  // register file and engine configuration (csr_clk)
  // ------------------------------------------------------------------

  logic                 cfg_enable;
  logic                 cfg_tx_hold;
  logic [7:0]           cfg_us_div;
  logic [5:0]           cfg_slot_us;
  logic [5:0]           cfg_sifs_us;
  logic [9:0]           cfg_resp_timeout_us;
  logic [3:0]           cfg_ba_rate;
  logic [9:0]           cfg_ba_dur_us;
  logic [NUM_VIF*48-1:0] cfg_bssid;

  logic                 eng_wr_valid;
  logic [5:0]           eng_wr_engine;
  logic [31:0]          eng_wr_data;
  logic [NE*32-1:0]     eng_cfg;
  logic [NE-1:0]        eng_cfg_toggle;

  logic [5:0]           stat_engine;
  logic [31:0]          stat_data;
  logic [31:0]          core_status;
  logic [15:0]          cnt_ba_dropped;
  logic [15:0]          cnt_collisions;
  logic                 cnt_clear;

  logic                 sb_req_toggle;
  logic                 sb_req_write;
  logic [7:0]           sb_req_index;
  logic [12:0]          sb_req_wdata;
  logic                 sb_rsp_toggle;
  logic [12:0]          sb_rsp_rdata;
  logic [63:0]          sb_rsp_bitmap;
  logic                 csr_core_wake;

  csr_regs #(.NUM_VIF(NUM_VIF), .NE(NE)) u_csr (
    .clk                 (csr_clk),
    .rst_n               (csr_rst_n),
    .scan_en             (scan_en),
    .awvalid             (axil_awvalid),
    .awready             (axil_awready),
    .awaddr              (axil_awaddr),
    .wvalid              (axil_wvalid),
    .wready              (axil_wready),
    .wdata               (axil_wdata),
    .wstrb               (axil_wstrb),
    .bvalid              (axil_bvalid),
    .bready              (axil_bready),
    .bresp               (axil_bresp),
    .arvalid             (axil_arvalid),
    .arready             (axil_arready),
    .araddr              (axil_araddr),
    .rvalid              (axil_rvalid),
    .rready              (axil_rready),
    .rdata               (axil_rdata),
    .rresp               (axil_rresp),
    .cfg_enable          (cfg_enable),
    .cfg_tx_hold         (cfg_tx_hold),
    .cfg_us_div          (cfg_us_div),
    .cfg_slot_us         (cfg_slot_us),
    .cfg_sifs_us         (cfg_sifs_us),
    .cfg_resp_timeout_us (cfg_resp_timeout_us),
    .cfg_ba_rate         (cfg_ba_rate),
    .cfg_ba_dur_us       (cfg_ba_dur_us),
    .cfg_bssid           (cfg_bssid),
    .eng_wr_valid        (eng_wr_valid),
    .eng_wr_engine       (eng_wr_engine),
    .eng_wr_data         (eng_wr_data),
    .eng_cfg             (eng_cfg),
    .stat_engine         (stat_engine),
    .stat_data           (stat_data),
    .core_status         (core_status),
    .cnt_ba_dropped      (cnt_ba_dropped),
    .cnt_collisions      (cnt_collisions),
    .cnt_clear           (cnt_clear),
    .sb_req_toggle       (sb_req_toggle),
    .sb_req_write        (sb_req_write),
    .sb_req_index        (sb_req_index),
    .sb_req_wdata        (sb_req_wdata),
    .sb_rsp_toggle       (sb_rsp_toggle),
    .sb_rsp_rdata        (sb_rsp_rdata),
    .sb_rsp_bitmap       (sb_rsp_bitmap),
    .core_wake           (csr_core_wake)
  );

  // unit gate of the engine configuration words, open for a write
  logic cfg_clk;

  clock_gate u_gate_cfg (.clk(csr_clk), .en(eng_wr_valid | ~csr_rst_n), .scan_en(scan_en), .gclk(cfg_clk));

  for (genvar e = 0; e < NE; e++) begin : g_cfg
    engine_cfg #(.ENGINE(e)) u_cfg (
      .clk        (cfg_clk),
      .rst_n      (csr_rst_n),
      .scan_en    (scan_en),
      .wr_valid   (eng_wr_valid),
      .wr_engine  (eng_wr_engine),
      .wr_data    (eng_wr_data),
      .cfg        (eng_cfg[e*32 +: 32]),
      .cfg_toggle (eng_cfg_toggle[e])
    );
  end

  // ------------------------------------------------------------------
  // core gate and idle hub (core_clk)
  // ------------------------------------------------------------------

  // Every core unit gate hangs below u_gate_core. Only the hub runs on
  // core_clk itself: the prescaler, the CCA, receive-end, transmit-done and
  // busy synchronizers and the reset synchronizers.
  logic core_unit_clk;

  // unit gate enables
  logic               slot_request;
  logic [NE-1:0]      eng_clock_request;
  logic               arb_request;
  logic               txop_request;
  logic               qmgr_request;
  logic [1:0]         ring_request;
  logic               dma_request;
  logic [3:0]         pbuf_request;
  logic               asm_request;
  logic               phy_request;
  logic               sb_request;
  logic               bitmap_request;
  logic               seqno_request;
  logic               core_request;

  // One request per unit gate, the engines' by VIF like their gates.
  localparam int NR = NUM_VIF + 16;
  logic [NR-1:0]      unit_request;
  logic [NUM_VIF-1:0] vif_request;

  for (genvar v = 0; v < NUM_VIF; v++) begin : g_vif_request
    assign vif_request[v] = |eng_clock_request[4*v +: 4];
  end

  assign unit_request = {vif_request, slot_request, arb_request, txop_request, qmgr_request, ring_request,
                         dma_request, pbuf_request, asm_request, phy_request, sb_request, bitmap_request,
                         seqno_request};
  assign core_request = |unit_request;

  // enable terms that read hub flops
  logic       slot_wake;
  logic       txop_wake;
  logic       dma_wake;
  logic [3:0] pbuf_wake;
  logic       phy_wake;
  logic       hub_wake;

  assign hub_wake = slot_wake | txop_wake | dma_wake | (|pbuf_wake) | phy_wake |
                    ~core_rst_n | ~phy_rst_in_core_n | ~dma_rst_in_core_n;

  // A csr_clk edge that may change a register read in the core opens the
  // gate for the csr_clk cycle after it. A csr reset clears those registers
  // without an edge, so it opens the gate for as long as it is low.
  logic csr_wake;

  assign csr_wake = csr_core_wake | ~csr_rst_n;

  // unit_idle holds each unit gate's enable, inverted, from the last edge
  // that the core gate let through. The flops sit behind the core gate, so
  // the core gate's enable starts at registers beside the units rather than
  // at their late enable logic. A unit gate can open on a later edge only
  // through a hub flop, a csr_clk register, a reset or rxs_valid, and each
  // of those is in the enable directly. The flops reset to 0, so the gate is
  // open on the first edge after reset.
  logic [NR-1:0] unit_idle;
  logic          core_enable;

  always_ff @(posedge core_unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unit_idle <= '0;
    end else begin
      unit_idle <= ~unit_request;
    end
  end

  assign core_enable = ~(&unit_idle) | hub_wake | csr_wake | rxs_valid;

  clock_gate u_gate_core (.clk(core_clk), .en(core_enable), .scan_en(scan_en), .gclk(core_unit_clk));

  // The checks are armed by the first reset, so a random start is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) checks_armed <= checks_armed | ~core_rst_n;

  // no unit gate is open while the core gate is closed
  a_core_gate: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !checks_armed)
    core_request |-> core_enable);

  // ------------------------------------------------------------------
  // slot timer, engines and arbiter (core_clk)
  // ------------------------------------------------------------------

  logic us_tick;
  logic slot_en;
  logic medium_busy;
  logic cca_busy;
  logic tx_busy;
  logic ba_start;
  logic nav_load;
  logic [15:0] nav_us;

  slot_timer u_slot (
    .hub_clk     (core_clk),
    .clk         (core_unit_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_us_div  (cfg_us_div),
    .cfg_slot_us (cfg_slot_us),
    .cfg_sifs_us (cfg_sifs_us),
    .cca_busy    (cca_busy),
    .tx_busy     (tx_busy),
    .ba_start    (ba_start),
    .nav_load    (nav_load),
    .nav_us      (nav_us),
    .us_tick     (us_tick),
    .slot_en     (slot_en),
    .medium_busy (medium_busy),
    .clock_request (slot_request),
    .hub_wake    (slot_wake)
  );

  logic [NE-1:0]              expire;
  logic [NE-1:0]              grant;
  logic [NE-1:0]              collide;
  logic                       grant_valid;
  logic [5:0]                 grant_engine;
  logic [NE*SUMMARY_BITS-1:0] summaries;
  logic [NE-1:0]              sum_valid;
  logic [NE-1:0]              cfg_event;
  logic [NE-1:0]              drop_head;
  logic [NE*32-1:0]           eng_status;

  logic                       sum_wr_valid;
  logic [5:0]                 sum_wr_engine;
  logic                       sum_wr_set;
  summary_t                   sum_wr_data;
  logic [NE-1:0]              enq_to_empty;
  logic [NE*5-1:0]            occupancy;

  logic                       hold_valid;
  logic [5:0]                 hold_engine;
  logic                       txop_done;
  logic [5:0]                 txop_done_engine;
  logic                       txop_ok;

  // unit gates of the engines, one for each VIF's four engines
  logic [NUM_VIF-1:0] vif_clk;

  for (genvar v = 0; v < NUM_VIF; v++) begin : g_vif_gate
    clock_gate u_gate (.clk(core_unit_clk), .en(|eng_clock_request[4*v +: 4]), .scan_en(scan_en), .gclk(vif_clk[v]));
  end

  for (genvar e = 0; e < NE; e++) begin : g_eng
    backoff_engine #(.ENGINE(e)) u_eng (
      .clk           (vif_clk[e / 4]),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .cfg           (eng_cfg[e*32 +: 32]),
      .cfg_toggle    (eng_cfg_toggle[e]),
      .global_enable (cfg_enable),
      .slot_en       (slot_en),
      .medium_busy   (medium_busy),
      .sum_wr_valid  (sum_wr_valid),
      .sum_wr_engine (sum_wr_engine),
      .sum_wr_set    (sum_wr_set),
      .sum_wr_data   (sum_wr_data),
      .enq_to_empty  (enq_to_empty[e]),
      .grant         (grant[e]),
      .collide       (collide[e]),
      .hold_valid    (hold_valid),
      .hold_engine   (hold_engine),
      .txop_done     (txop_done),
      .txop_done_engine (txop_done_engine),
      .txop_ok       (txop_ok),
      .expire        (expire[e]),
      .summary       (summaries[e*SUMMARY_BITS +: SUMMARY_BITS]),
      .sum_valid     (sum_valid[e]),
      .cfg_event     (cfg_event[e]),
      .drop_head     (drop_head[e]),
      .status        (eng_status[e*32 +: 32]),
      .clock_request (eng_clock_request[e])
    );
  end

  contention_arbiter #(.NUM_VIF(NUM_VIF), .NE(NE)) u_arb (
    .clk            (core_unit_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_en        (slot_en),
    .tx_hold        (cfg_tx_hold),
    .expire         (expire),
    .grant          (grant),
    .collide        (collide),
    .grant_valid    (grant_valid),
    .grant_engine   (grant_engine),
    .cnt_collisions (cnt_collisions),
    .cnt_clear      (cnt_clear),
    .clock_request  (arb_request)
  );

  // ENG_STAT readback: the csr side registers this on its next edge
  logic [4:0] stat_occupancy;
  logic [31:0] stat_engine_word;

  always_comb begin
    stat_occupancy = '0;
    stat_engine_word = '0;
    for (int e = 0; e < NE; e++) begin
      if (stat_engine == 6'(e)) begin
        stat_occupancy = occupancy[e*5 +: 5];
        stat_engine_word = eng_status[e*32 +: 32];
      end
    end
  end

  assign stat_data = {stat_engine_word[31:5], stat_occupancy};

  // ------------------------------------------------------------------
  // TXOP control, queue manager and rings (core_clk)
  // ------------------------------------------------------------------

  logic        tx_req;
  logic [31:0] tx_vector;
  logic        tx_done;
  logic        rx_end;

  logic        fetch_start;
  logic [5:0]  fetch_engine;
  logic [4:0]  fetch_count;
  logic        resolve_valid;
  logic        resolve_timeout;
  logic [11:0] resolve_ssn;
  logic [63:0] resolve_bitmap;
  logic        resolve_done;
  logic [4:0]  resolve_acked;

  logic        ba_rx_valid;
  logic [2:0]  ba_rx_tid;
  logic [11:0] ba_rx_ssn;
  logic [63:0] ba_rx_bitmap;

  logic        asm_start;
  logic [1:0]  asm_ac;
  logic        asm_drain;
  logic        asm_flush;
  logic        asm_busy;
  logic        asm_done;

  logic        ba_resp_pending;
  logic        ba_resp_sent;
  logic        ba_building;
  logic        agg_open;
  logic        txop_claim;

  logic [NE*8-1:0] eng_txop_limit;
  logic [NE-1:0]   eng_enabled;

  for (genvar e = 0; e < NE; e++) begin : g_cfg_fields
    assign eng_txop_limit[e*8 +: 8] = eng_cfg[e*32 + 16 +: 8];
    assign eng_enabled[e] = eng_cfg[e*32 + 31] & cfg_enable;
  end

  txop_ctrl #(.NUM_VIF(NUM_VIF), .NE(NE)) u_txop (
    .clk                 (core_unit_clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .grant_valid         (grant_valid),
    .grant_engine        (grant_engine),
    .grant               (grant),
    .summaries           (summaries),
    .sum_valid           (sum_valid),
    .eng_txop_limit      (eng_txop_limit),
    .us_tick             (us_tick),
    .cfg_us_div          (cfg_us_div),
    .cfg_sifs_us         (cfg_sifs_us),
    .cfg_resp_timeout_us (cfg_resp_timeout_us),
    .cfg_ba_rate         (cfg_ba_rate),
    .tx_req              (tx_req),
    .tx_vector           (tx_vector),
    .tx_done             (tx_done),
    .rx_end              (rx_end),
    .cca_busy            (cca_busy),
    .phy_in_reset        (~phy_rst_in_core_n),
    .dma_in_reset        (~dma_rst_in_core_n),
    .tx_busy             (tx_busy),
    .hold_valid          (hold_valid),
    .hold_engine         (hold_engine),
    .fetch_start         (fetch_start),
    .fetch_engine        (fetch_engine),
    .fetch_count         (fetch_count),
    .resolve_valid       (resolve_valid),
    .resolve_timeout     (resolve_timeout),
    .resolve_ssn         (resolve_ssn),
    .resolve_bitmap      (resolve_bitmap),
    .resolve_done        (resolve_done),
    .resolve_acked       (resolve_acked),
    .ba_rx_valid         (ba_rx_valid),
    .ba_rx_tid           (ba_rx_tid),
    .ba_rx_ssn           (ba_rx_ssn),
    .ba_rx_bitmap        (ba_rx_bitmap),
    .asm_start           (asm_start),
    .asm_ac              (asm_ac),
    .asm_drain           (asm_drain),
    .asm_flush           (asm_flush),
    .asm_busy            (asm_busy),
    .asm_done            (asm_done),
    .ba_resp_pending     (ba_resp_pending),
    .ba_building         (ba_building),
    .agg_open            (agg_open),
    .tx_claim            (txop_claim),
    .ba_resp_sent        (ba_resp_sent),
    .txop_done           (txop_done),
    .txop_done_engine    (txop_done_engine),
    .txop_ok             (txop_ok),
    .status              (core_status),
    .clock_request       (txop_request),
    .hub_wake            (txop_wake)
  );

  // descriptor, completion and request streams between dma_if and queue_mgr
  logic        desc_valid;
  logic        desc_ready;
  logic [5:0]  desc_engine;
  logic [63:0] desc_data;
  logic        cpl_valid;
  logic        cpl_ready;
  logic [31:0] cpl_data;
  logic        req_valid;
  logic        req_ready;
  logic [1:0]  req_ac;
  logic [31:0] req_addr;
  logic [15:0] req_len;

  // MPDU list from queue_mgr to the assembler
  logic        mpdu_valid;
  logic        mpdu_ready;
  logic [11:0] mpdu_len;
  logic        mpdu_last;

  // ring SRAM ports, index = ring memory
  logic [1:0]       ring_men;
  logic [1:0]       ring_wen;
  logic [2*8-1:0]   ring_addr;
  logic [2*64-1:0]  ring_wdata;
  logic [2*64-1:0]  ring_rdata;

  queue_mgr #(.NUM_VIF(NUM_VIF), .NE(NE), .RD(RD)) u_qmgr (
    .clk             (core_unit_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_engine     (desc_engine),
    .desc_data       (desc_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_ac          (req_ac),
    .req_addr        (req_addr),
    .req_len         (req_len),
    .mpdu_valid      (mpdu_valid),
    .mpdu_ready      (mpdu_ready),
    .mpdu_len        (mpdu_len),
    .mpdu_last       (mpdu_last),
    .eng_enabled     (eng_enabled),
    .eng_txop_limit  (eng_txop_limit),
    .cfg_event       (cfg_event),
    .drop_head       (drop_head),
    .sum_wr_valid    (sum_wr_valid),
    .sum_wr_engine   (sum_wr_engine),
    .sum_wr_set      (sum_wr_set),
    .sum_wr_data     (sum_wr_data),
    .enq_to_empty    (enq_to_empty),
    .occupancy       (occupancy),
    .hold_valid      (hold_valid),
    .hold_engine     (hold_engine),
    .fetch_abort     (~dma_rst_in_core_n),
    .fetch_start     (fetch_start),
    .fetch_engine    (fetch_engine),
    .fetch_count     (fetch_count),
    .resolve_valid   (resolve_valid),
    .resolve_timeout (resolve_timeout),
    .resolve_ssn     (resolve_ssn),
    .resolve_bitmap  (resolve_bitmap),
    .resolve_done    (resolve_done),
    .resolve_acked   (resolve_acked),
    .ring_men        (ring_men),
    .ring_wen        (ring_wen),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .ring_rdata      (ring_rdata),
    .clock_request   (qmgr_request)
  );

  sram_1p_256x64 u_ring0 (
    .clk     (core_unit_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .men     (ring_men[0]),
    .wen     (ring_wen[0]),
    .addr    (ring_addr[0 +: 8]),
    .wdata   (ring_wdata[0 +: 64]),
    .rdata   (ring_rdata[0 +: 64]),
    .clock_request (ring_request[0])
  );

  sram_1p_256x64 u_ring1 (
    .clk     (core_unit_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .men     (ring_men[1]),
    .wen     (ring_wen[1]),
    .addr    (ring_addr[8 +: 8]),
    .wdata   (ring_wdata[64 +: 64]),
    .rdata   (ring_rdata[64 +: 64]),
    .clock_request (ring_request[1])
  );

  // ------------------------------------------------------------------
  // DMA interface and payload buffers
  // ------------------------------------------------------------------

  logic [3:0]    pbuf_wr_en;
  logic [31:0]   pbuf_wr_data;
  logic [3:0]    pbuf_full;
  logic [3:0]    pbuf_rd_valid;
  logic [4*32-1:0] pbuf_rd_data;
  logic [3:0]    pbuf_rd_pop;

  dma_if u_dma (
    .dma_clk           (dma_clk),
    .hub_clk           (core_clk),
    .core_clk          (core_unit_clk),
    .dma_rst_n         (dma_rst_n),
    .core_rst_n        (core_rst_n),
    .core_rst_in_dma_n (core_rst_in_dma_n),
    .dma_rst_in_core_n (dma_rst_in_core_n),
    .scan_en           (scan_en),
    .dma_desc_valid    (dma_desc_valid),
    .dma_desc_ready    (dma_desc_ready),
    .dma_desc_queue    (dma_desc_queue),
    .dma_desc_data     (dma_desc_data),
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_ac        (dma_req_ac),
    .dma_req_addr      (dma_req_addr),
    .dma_req_len       (dma_req_len),
    .dma_pl_valid      (dma_pl_valid),
    .dma_pl_ready      (dma_pl_ready),
    .dma_pl_ac         (dma_pl_ac),
    .dma_pl_data       (dma_pl_data),
    .dma_pl_last       (dma_pl_last),
    .dma_cpl_valid     (dma_cpl_valid),
    .dma_cpl_ready     (dma_cpl_ready),
    .dma_cpl_data      (dma_cpl_data),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_engine       (desc_engine),
    .desc_data         (desc_data),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_ac            (req_ac),
    .req_addr          (req_addr),
    .req_len           (req_len),
    .pbuf_wr_en        (pbuf_wr_en),
    .pbuf_wr_data      (pbuf_wr_data),
    .pbuf_full         (pbuf_full),
    .core_clock_request (dma_request),
    .hub_wake          (dma_wake)
  );

  payload_buf u_pbuf0 (
    .wr_clk    (dma_clk),
    .wr_rst_n  (dma_rst_n & core_rst_in_dma_n),
    .rd_clk    (core_unit_clk),
    .busy_clk  (core_clk),
    .rd_rst_n  (core_rst_n & dma_rst_in_core_n),
    .scan_en   (scan_en),
    .wr_en     (pbuf_wr_en[0]),
    .wr_data   (pbuf_wr_data),
    .full      (pbuf_full[0]),
    .rd_valid  (pbuf_rd_valid[0]),
    .rd_data   (pbuf_rd_data[0 +: 32]),
    .rd_pop    (pbuf_rd_pop[0]),
    .rd_clock_request (pbuf_request[0]),
    .rd_wake   (pbuf_wake[0])
  );

  payload_buf u_pbuf1 (
    .wr_clk    (dma_clk),
    .wr_rst_n  (dma_rst_n & core_rst_in_dma_n),
    .rd_clk    (core_unit_clk),
    .busy_clk  (core_clk),
    .rd_rst_n  (core_rst_n & dma_rst_in_core_n),
    .scan_en   (scan_en),
    .wr_en     (pbuf_wr_en[1]),
    .wr_data   (pbuf_wr_data),
    .full      (pbuf_full[1]),
    .rd_valid  (pbuf_rd_valid[1]),
    .rd_data   (pbuf_rd_data[32 +: 32]),
    .rd_pop    (pbuf_rd_pop[1]),
    .rd_clock_request (pbuf_request[1]),
    .rd_wake   (pbuf_wake[1])
  );

  payload_buf u_pbuf2 (
    .wr_clk    (dma_clk),
    .wr_rst_n  (dma_rst_n & core_rst_in_dma_n),
    .rd_clk    (core_unit_clk),
    .busy_clk  (core_clk),
    .rd_rst_n  (core_rst_n & dma_rst_in_core_n),
    .scan_en   (scan_en),
    .wr_en     (pbuf_wr_en[2]),
    .wr_data   (pbuf_wr_data),
    .full      (pbuf_full[2]),
    .rd_valid  (pbuf_rd_valid[2]),
    .rd_data   (pbuf_rd_data[64 +: 32]),
    .rd_pop    (pbuf_rd_pop[2]),
    .rd_clock_request (pbuf_request[2]),
    .rd_wake   (pbuf_wake[2])
  );

  payload_buf u_pbuf3 (
    .wr_clk    (dma_clk),
    .wr_rst_n  (dma_rst_n & core_rst_in_dma_n),
    .rd_clk    (core_unit_clk),
    .busy_clk  (core_clk),
    .rd_rst_n  (core_rst_n & dma_rst_in_core_n),
    .scan_en   (scan_en),
    .wr_en     (pbuf_wr_en[3]),
    .wr_data   (pbuf_wr_data),
    .full      (pbuf_full[3]),
    .rd_valid  (pbuf_rd_valid[3]),
    .rd_data   (pbuf_rd_data[96 +: 32]),
    .rd_pop    (pbuf_rd_pop[3]),
    .rd_clock_request (pbuf_request[3]),
    .rd_wake   (pbuf_wake[3])
  );

  // ------------------------------------------------------------------
  // assembler, PHY interface and scoreboard
  // ------------------------------------------------------------------

  logic        asm_wr_valid;
  logic [31:0] asm_wr_data;
  logic        asm_wr_ready;
  logic        ba_wr_valid;
  logic [31:0] ba_wr_data;
  logic        ba_wr_ready;
  logic        fifo_empty;

  ampdu_asm u_asm (
    .clk           (core_unit_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (asm_start),
    .ac            (asm_ac),
    .drain         (asm_drain),
    .flush         (asm_flush),
    .mpdu_valid    (mpdu_valid),
    .mpdu_ready    (mpdu_ready),
    .mpdu_len      (mpdu_len),
    .mpdu_last     (mpdu_last),
    .pl_valid      (pbuf_rd_valid),
    .pl_data       (pbuf_rd_data),
    .pl_pop        (pbuf_rd_pop),
    .fifo_wr_valid (asm_wr_valid),
    .fifo_wr_data  (asm_wr_data),
    .fifo_wr_ready (asm_wr_ready),
    .busy          (asm_busy),
    .done          (asm_done),
    .clock_request (asm_request)
  );

  // work queued or under way, which arms the PHY side's vector register
  logic tx_pending;

  assign tx_pending = (|occupancy) | grant_valid | tx_req | tx_busy;

  phy_if u_phy (
    .hub_clk           (core_clk),
    .core_clk          (core_unit_clk),
    .phy_clk           (phy_clk),
    .core_rst_n        (core_rst_n),
    .phy_rst_n         (phy_rst_n),
    .phy_rst_in_core_n (phy_rst_in_core_n),
    .core_rst_in_phy_n (core_rst_in_phy_n),
    .scan_en           (scan_en),
    .phy_tx_req        (phy_tx_req),
    .phy_tx_vector     (phy_tx_vector),
    .phy_tx_data       (phy_tx_data),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_ready      (phy_tx_ready),
    .phy_cca           (phy_cca),
    .phy_rx_end        (phy_rx_end),
    .tx_req            (tx_req),
    .tx_vector         (tx_vector),
    .tx_pending        (tx_pending),
    .tx_done           (tx_done),
    .cca_busy          (cca_busy),
    .rx_end            (rx_end),
    .asm_wr_valid      (asm_wr_valid),
    .asm_wr_data       (asm_wr_data),
    .asm_wr_ready      (asm_wr_ready),
    .ba_wr_valid       (ba_wr_valid),
    .ba_wr_data        (ba_wr_data),
    .ba_wr_ready       (ba_wr_ready),
    .fifo_empty        (fifo_empty),
    .core_clock_request (phy_request),
    .hub_wake          (phy_wake)
  );

  logic        bm_men;
  logic        bm_wen;
  logic [7:0]  bm_addr;
  logic [63:0] bm_wdata;
  logic [63:0] bm_rdata;
  logic        sq_men;
  logic        sq_wen;
  logic [7:0]  sq_addr;
  logic [15:0] sq_wdata;
  logic [15:0] sq_rdata;

  ba_scoreboard #(.NUM_VIF(NUM_VIF)) u_sb (
    .clk             (core_unit_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rxs_valid       (rxs_valid),
    .rxs_data        (rxs_data),
    .cfg_bssid       (cfg_bssid),
    .cfg_ba_dur_us   (cfg_ba_dur_us),
    .cfg_sifs_us     (cfg_sifs_us),
    .bm_men          (bm_men),
    .bm_wen          (bm_wen),
    .bm_addr         (bm_addr),
    .bm_wdata        (bm_wdata),
    .bm_rdata        (bm_rdata),
    .sq_men          (sq_men),
    .sq_wen          (sq_wen),
    .sq_addr         (sq_addr),
    .sq_wdata        (sq_wdata),
    .sq_rdata        (sq_rdata),
    .sb_req_toggle   (sb_req_toggle),
    .sb_req_write    (sb_req_write),
    .sb_req_index    (sb_req_index),
    .sb_req_wdata    (sb_req_wdata),
    .sb_rsp_toggle   (sb_rsp_toggle),
    .sb_rsp_rdata    (sb_rsp_rdata),
    .sb_rsp_bitmap   (sb_rsp_bitmap),
    .nav_load        (nav_load),
    .nav_us          (nav_us),
    .ba_rx_valid     (ba_rx_valid),
    .ba_rx_tid       (ba_rx_tid),
    .ba_rx_ssn       (ba_rx_ssn),
    .ba_rx_bitmap    (ba_rx_bitmap),
    .ba_wr_valid     (ba_wr_valid),
    .ba_wr_data      (ba_wr_data),
    .ba_wr_ready     (ba_wr_ready),
    .fifo_empty      (fifo_empty),
    .asm_busy        (asm_busy),
    .tx_claim        (txop_claim | slot_en),
    .phy_in_reset    (~phy_rst_in_core_n),
    .ba_start        (ba_start),
    .ba_building     (ba_building),
    .agg_open        (agg_open),
    .ba_resp_pending (ba_resp_pending),
    .ba_resp_sent    (ba_resp_sent),
    .cnt_ba_dropped  (cnt_ba_dropped),
    .cnt_clear       (cnt_clear),
    .clock_request   (sb_request)
  );

  sram_1p_256x64 u_bitmap (
    .clk     (core_unit_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .men     (bm_men),
    .wen     (bm_wen),
    .addr    (bm_addr),
    .wdata   (bm_wdata),
    .rdata   (bm_rdata),
    .clock_request (bitmap_request)
  );

  sram_1p_256x16 u_seqno (
    .clk     (core_unit_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .men     (sq_men),
    .wen     (sq_wen),
    .addr    (sq_addr),
    .wdata   (sq_wdata),
    .rdata   (sq_rdata),
    .clock_request (seqno_request)
  );

endmodule
