module contention_arbiter #(
  parameter int NUM_VIF = 8,
  parameter int NE = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slot_en,
  input  logic [NE-1:0] expire,
  output logic [NE-1:0] grant,
  output logic [NE-1:0] collide,
  output logic          grant_valid,
  output logic [5:0]    grant_engine,
  output logic [15:0]   cnt_collisions,
  input  logic          cnt_clear
);
endmodule
