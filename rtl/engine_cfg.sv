// configuration word of one engine, written from the register file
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

  logic write;
  logic write_clk;

  assign write = wr_valid && (wr_engine == 6'(ENGINE));

  clock_gate u_gate (.clk(clk), .en(write | ~rst_n), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
      cfg_toggle <= 1'b0;
    end else if (write) begin
      cfg <= wr_data;
      cfg_toggle <= !cfg_toggle;
    end
  end

endmodule
