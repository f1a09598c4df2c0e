// Both edges of the reset are synchronized, so no flop behind it sees an
// asynchronous assertion. The clock must run while the reset is held.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_in_n};
  end

  // scan controls the reset pin directly
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
