package edca_pkg;

  // access categories
  localparam int AC_VO = 0;
  localparam int AC_VI = 1;
  localparam int AC_BE = 2;
  localparam int AC_BK = 3;

  localparam int SCAN_CHAINS = 26;

  // largest power of two not above 512 / engines
  function automatic int ring_depth(input int num_vif);
    int depth;
    depth = 1;
    while (depth * 2 <= 512 / (4 * num_vif)) depth = depth * 2;
    return depth;
  endfunction

  typedef struct packed {
    logic [4:0]  station;
    logic [2:0]  tid;
    logic [3:0]  mcs;
    logic [4:0]  count;
    logic [15:0] length;
    logic [12:0] airtime;
  } summary_t;

  localparam int SUMMARY_BITS = $bits(summary_t);

  // completion status
  localparam logic [1:0] CPL_ACKED    = 2'd0;
  localparam logic [1:0] CPL_DROPPED  = 2'd1;
  localparam logic [1:0] CPL_REJECTED = 2'd2;

  // receive status record types
  localparam logic [3:0] RXS_OPEN_RA_LO = 4'd1;
  localparam logic [3:0] RXS_OPEN_RA_HI = 4'd2;
  localparam logic [3:0] RXS_OPEN_INFO  = 4'd3;
  localparam logic [3:0] RXS_MPDU       = 4'd4;
  localparam logic [3:0] RXS_END        = 4'd5;
  localparam logic [3:0] RXS_NAV        = 4'd6;
  localparam logic [3:0] RXS_BA_INFO    = 4'd8;
  localparam logic [3:0] RXS_BA_BM0     = 4'd9;
  localparam logic [3:0] RXS_BA_BM1     = 4'd10;
  localparam logic [3:0] RXS_BA_BM2     = 4'd11;

endpackage
