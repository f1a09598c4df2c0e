// two-flop synchronizer that also flags the edge its output takes next
module sync_bit_edge #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q,
  output logic rise,
  output logic fall
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= {2{RESET_VALUE}};
    end else begin
      stages <= {stages[0], d};
    end
  end

  // q drives its load straight from the second flop
  assign q    = stages[1];
  assign rise = stages[0] & ~stages[1];
  assign fall = ~stages[0] & stages[1];

endmodule
