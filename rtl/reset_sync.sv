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

  // Scan controls the reset pin directly. The bypass is a cell of its own,
  // so synthesis can't fold it into the logic behind, and case analysis on
  // test_mode cuts the raw reset there in functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
