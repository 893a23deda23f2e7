// An edge unit and its mutant in one miter, on the same commands and stage clocks.
module edge_proof #(
  parameter logic [3:0] KEPT = 4'b1011   // bits of the far shift that the mutant keeps
) (
  input logic [7:2]  stage_clock,
  input logic [26:0] offset,
  input logic [15:0] slope,
  input logic [22:0] inverse,
  input logic [3:0]  shift,
  input logic [8:0]  height
);

  localparam logic [1:0] CLASS_FAR = 2'd3;

  // MITER
  logic            trigger;
  logic [4:0][1:0] next_class;
  logic [3:0]      reference_near_shift;
  logic [3:0]      reference_far_shift;
  logic [3:0]      mutant_far_shift;
  logic [23:0]     reference_far_shifted;
  logic [23:0]     mutant_far_shifted;

  edge_miter u_miter (
    .in_stage_clock        (stage_clock),
    .in_offset             (offset),
    .in_slope              (slope),
    .in_inverse            (inverse),
    .in_shift              (shift),
    .in_height             (height),
    .trigger               (trigger),
    .next_class            (next_class),
    .reference_near_shift  (reference_near_shift),
    .reference_far_shift   (reference_far_shift),
    .mutant_far_shift      (mutant_far_shift),
    .reference_far_shifted (reference_far_shifted),
    .mutant_far_shifted    (mutant_far_shifted)
  );

  // INPUT RANGE
  // h is 1 to 256 (specification, section Rows and segments), and z is the
  // number of leading zeros of a = |s| 2^14 in 16 bits, or 0 for a zero
  // slope (section Inverse slope). Offsets and mantissas are left free.
  logic [15:0] magnitude;
  logic [3:0]  zeros;

  assign magnitude = slope[15] ? -slope : slope;

  always_comb begin
    zeros = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (magnitude[bit_index])
        zeros = 4'(15 - bit_index);
  end

  always @* begin
    assume (height >= 9'd1 && height <= 9'd256);
    assume (shift == zeros);
  end

  // FAR BOUNDARY AT STAGE 3
  logic far_boundary;

  always_comb begin
    far_boundary = 1'b0;
    for (int boundary = 0; boundary <= 4; boundary++)
      if (next_class[boundary] == CLASS_FAR)
        far_boundary = 1'b1;
  end

  // CLAIM
  // Everything but the far unit's shifted distance is compared by the miter.
  // That distance must be equal wherever the command has a far boundary.
  // A lane reads the far area only at such a boundary, and the classes pass
  // the same stage clocks as the far unit's registers.
  always @* begin
    assert (!trigger);
    assert (reference_far_shift == reference_near_shift);
    assert (mutant_far_shift == (reference_near_shift & KEPT));
    if (far_boundary) begin
      assert (reference_far_shift <= 4'd1);
      assert (reference_far_shifted == mutant_far_shifted);
    end
  end

endmodule
