module csr_regs #(
  parameter int NUM_VIF = 8,
  parameter int NE = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    awvalid,
  output logic                    awready,
  input  logic [11:0]             awaddr,
  input  logic                    wvalid,
  output logic                    wready,
  input  logic [31:0]             wdata,
  input  logic [3:0]              wstrb,
  output logic                    bvalid,
  input  logic                    bready,
  output logic [1:0]              bresp,
  input  logic                    arvalid,
  output logic                    arready,
  input  logic [11:0]             araddr,
  output logic                    rvalid,
  input  logic                    rready,
  output logic [31:0]             rdata,
  output logic [1:0]              rresp,

  output logic                    cfg_enable,
  output logic [7:0]              cfg_us_div,
  output logic [5:0]              cfg_slot_us,
  output logic [5:0]              cfg_sifs_us,
  output logic [9:0]              cfg_resp_timeout_us,
  output logic [3:0]              cfg_ba_rate,
  output logic [9:0]              cfg_ba_dur_us,
  output logic [NUM_VIF*48-1:0]   cfg_bssid,

  output logic                    eng_wr_valid,
  output logic [5:0]              eng_wr_engine,
  output logic [31:0]             eng_wr_data,
  input  logic [NE*32-1:0]        eng_cfg,

  output logic [5:0]              stat_engine,
  input  logic [31:0]             stat_data,
  input  logic [31:0]             core_status,
  input  logic [15:0]             cnt_ba_dropped,
  input  logic [15:0]             cnt_collisions,
  output logic                    cnt_clear,

  output logic                    sb_req_toggle,
  output logic                    sb_req_write,
  output logic [7:0]              sb_req_index,
  output logic [12:0]             sb_req_wdata,
  input  logic                    sb_rsp_toggle,
  input  logic [12:0]             sb_rsp_rdata,
  input  logic [63:0]             sb_rsp_bitmap
);
endmodule
