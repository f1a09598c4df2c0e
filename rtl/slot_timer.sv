module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_us_div,
  input  logic [5:0]  cfg_slot_us,
  input  logic [5:0]  cfg_sifs_us,
  input  logic        cca_busy,
  input  logic        tx_busy,
  input  logic        nav_load,
  input  logic [15:0] nav_us,
  output logic        us_tick,
  output logic        slot_en,
  output logic        medium_busy
);
endmodule
