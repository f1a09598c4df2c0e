// kit cells for the mutant proofs, with every clock as a tick

// A tick is high in a step that has a rising edge of its clock, so the gate
// is the tick and the enable. The latch only holds GATE while CLK is low,
// which a tick model has no phase for.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  assign GCLK = CLK & (GATE | SCE);

endmodule

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule
