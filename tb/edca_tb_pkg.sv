// Command codes, checksums and host memory shared by the testbench parts
package edca_tb_pkg;

  localparam logic [31:0] CASE_MAGIC = 32'hEDCA_0002;
  localparam int          MAX_ENGINES = 64;
  localparam int          MPDU_MAX = 4091;

  // A lone engine's summary is valid at the latest on this core_clk edge
  // after the descriptor transfer or ENG_CFG write that changed it.
  localparam int          SUMMARY_CYCLES = 64;

  // Each other engine that waits adds at most this many core cycles.
  localparam int          SUMMARY_STEP_CYCLES = 50;

  // phy_tx_req rises at most this many core cycles after the core_clk edge
  // that registered the slot boundary (50.0 ns at 120 MHz, 42.852 ns at 140 MHz)
  localparam int          GRANT_CYCLES = 6;

  // commands of a case file
  localparam int OP_END       = 8'h00;
  localparam int OP_WR        = 8'h01;
  localparam int OP_RD        = 8'h02;
  localparam int OP_DESC      = 8'h03;
  localparam int OP_DESC_SYNC = 8'h04;
  localparam int OP_CCA       = 8'h05;
  localparam int OP_WAIT_NS   = 8'h06;
  localparam int OP_PPDU      = 8'h07;
  localparam int OP_WAIT_PPDU = 8'h08;
  localparam int OP_RXS       = 8'h09;
  localparam int OP_RXEND     = 8'h0A;
  localparam int OP_CPL       = 8'h0B;
  localparam int OP_CPL_SYNC  = 8'h0C;
  localparam int OP_REQ       = 8'h0D;
  localparam int OP_REQCHK    = 8'h0E;
  localparam int OP_RESET     = 8'h0F;
  localparam int OP_WAIT_EV   = 8'h10;
  localparam int OP_SET       = 8'h11;
  localparam int OP_NOREQ     = 8'h12;
  localparam int OP_STEP      = 8'h13;
  localparam int OP_FIGURE    = 8'h14;
  localparam int OP_AXI_SAME  = 8'h15;
  localparam int OP_REQ_AFTER = 8'h16;
  localparam int OP_SUMMARY_DUE = 8'h17;
  localparam int OP_WR_AT     = 8'h18;
  localparam int OP_PERIOD    = 8'h19;
  localparam int OP_RXEND_AT  = 8'h1A;

  // how a PPDU's start is checked
  localparam int MODE_NONE  = 0;
  localparam int MODE_GRANT = 1;
  localparam int MODE_CONT  = 2;
  localparam int MODE_RESP  = 3;
  localparam int MODE_ABORT = 4;
  localparam int MODE_NAV   = 5;
  // a BlockAck response whose END came after its SIFS point: the request
  // register rises on the tenth core_clk edge after the END's
  localparam int MODE_RESP_LATE = 6;

  // events that a case waits for
  localparam int EV_REQ_RISE   = 0;
  localparam int EV_PHY_BEATS  = 1;
  localparam int EV_HOST_BEATS = 2;
  localparam int EV_BOUNDARY   = 3;
  localparam int EV_REQ_OFFER  = 4;
  localparam int EV_DRAINED    = 5;
  localparam int EV_MARK       = 6;
  localparam int EV_PPDU_END   = 7;
  // to just after a core_clk edge counted from the last phy_rx_end, so that
  // the next record is registered a set number of cycles after it
  localparam int EV_AFTER_RXEND = 8;

  // the core_clk edge after the END's on which a response's request register
  // rises when its SIFS point is past: the one after its eighth word
  localparam int RESP_LATE_CYCLES = 10;

  // bench settings
  localparam int KNOB_PHY_READY = 0;
  localparam int KNOB_CPL_READY = 1;
  localparam int KNOB_PL_VALID  = 2;
  localparam int KNOB_PREAMBLE  = 3;
  localparam int KNOB_REQ_READY = 4;
  localparam int KNOB_UTIL      = 5;
  localparam int KNOB_FIRST_BEAT = 6;

  // reset phases
  localparam int RESET_PULSE    = 0;
  localparam int RESET_NEAR_DMA = 1;
  localparam int RESET_ASSERT   = 2;
  localparam int RESET_RELEASE  = 3;
  // a pulse that runs beside the case's next commands
  localparam int RESET_BACKGROUND = 4;
  // the pin rises at once, at the time the case has waited for
  localparam int RESET_RISE = 5;

  // reset domains
  localparam int DOM_CORE = 0;
  localparam int DOM_CSR  = 1;
  localparam int DOM_PHY  = 2;
  localparam int DOM_DMA  = 3;

  // CRC-32 of IEEE 802.3, reflected; the running value is kept inverted
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // delimiter CRC-8 over bits 15:0, bit 0 first
  function automatic logic [7:0] crc8_delimiter(logic [15:0] value);
    logic [7:0] c;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      if (c[0] ^ value[i]) c = (c >> 1) ^ 8'hE0;
      else c = c >> 1;
    end
    return ~c;
  endfunction

  function automatic logic [31:0] host_word(logic [31:0] addr);
    logic [31:0] a;
    logic [31:0] product;
    a = {addr[31:2], 2'b00};
    product = a * 32'h9E3779B1;
    return product ^ (a >> 7) ^ 32'h5A5AA5A5;
  endfunction

  function automatic int ndbps(int mcs);
    int base[8] = '{26, 52, 78, 104, 156, 208, 234, 260};
    return base[mcs % 8] * ((mcs >= 8) ? 2 : 1);
  endfunction

  function automatic int airtime_us(int length, int mcs);
    int bits;
    int n;
    bits = 16 + 8 * length + 6;
    n = ndbps(mcs);
    return 40 + 4 * ((bits + n - 1) / n);
  endfunction

endpackage
