// Clock gate cell of the kit for the proofs: enable latched while the clock is low.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE || SCE;

  assign GCLK = CLK && enable;

endmodule
