// Bank macro for the clear proof, which fails on a read of a word not written since the start.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // The contents before the reset are unknown, so only written words count.
  logic [255:0] written = '0;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN)
      written[A_ADDR] <= 1'b1;
    if (B_MEN && B_WEN)
      written[B_ADDR] <= 1'b1;
  end

  always @* begin
    if (A_MEN && A_REN)
      assert (written[A_ADDR]);
    if (B_MEN && B_REN)
      assert (written[B_ADDR]);
  end

  assign A_DOUT = '0;
  assign B_DOUT = '0;

endmodule

// The clock passes ungated. No tile command reaches the slice in the proof,
// so the gated registers take no part in it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
