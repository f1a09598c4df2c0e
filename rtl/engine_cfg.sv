module engine_cfg #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [5:0]  wr_engine,
  input  logic [31:0] wr_data,
  output logic [31:0] cfg,
  output logic        cfg_toggle
);
endmodule
