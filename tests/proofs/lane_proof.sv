// Pixel lane 1 and its mutant side by side from one reset, on the same inputs and clocks.
module lane_proof #(
  parameter logic [24:0] FORCED = 25'h800          // bits of stage9_sum stuck at 1 in the mutant
) (
  input logic [13:8]     stage_clock,
  input logic [3:0]      hold_clock,
  input logic            rst_n,
  input logic [1:0][1:0] left_class,
  input logic [1:0][1:0] right_class,
  input logic [24:0]     left_near_area,
  input logic [24:0]     left_far_area,
  input logic [24:0]     right_near_area,
  input logic [24:0]     right_far_area,
  input logic [27:0]     left_height_fraction,
  input logic [27:0]     right_height_fraction,
  input logic [8:0]      height,
  input logic            add,
  input logic [1:0]      segment,
  input logic            segment_command,
  input logic            table_command,
  input logic [7:0]      factor
);

  logic [7:0]  dose              [2];
  logic [27:0] stage8_coverage   [2];
  logic        stage8_add        [2];
  logic [1:0]  stage8_segment    [2];
  logic [24:0] stage9_sum        [2];
  logic [24:0] held0             [2];
  logic [24:0] held1             [2];
  logic [24:0] held2             [2];
  logic [24:0] held3             [2];
  logic [7:0]  stage10_code      [2];
  logic [11:0] stage11_low       [2];
  logic [11:0] stage11_high      [2];
  logic [15:0] stage12_product   [2];

  // REFERENCE AND MUTANT
  tile_lane u_reference (
    .stage_clock, .hold_clock, .rst_n, .left_class, .right_class,
    .left_near_area, .left_far_area, .right_near_area, .right_far_area,
    .left_height_fraction, .right_height_fraction, .height, .add, .segment,
    .segment_command, .table_command, .factor,
    .dose                 (dose[0]),
    .stage8_coverage      (stage8_coverage[0]),
    .stage8_add           (stage8_add[0]),
    .stage8_segment       (stage8_segment[0]),
    .stage9_sum           (stage9_sum[0]),
    .\g_held[0].sum       (held0[0]),
    .\g_held[1].sum       (held1[0]),
    .\g_held[2].sum       (held2[0]),
    .\g_held[3].sum       (held3[0]),
    .stage10_code         (stage10_code[0]),
    .stage11_low_product  (stage11_low[0]),
    .stage11_high_product (stage11_high[0]),
    .stage12_product      (stage12_product[0])
  );

  tile_lane_mutant u_mutant (
    .stage_clock, .hold_clock, .rst_n, .left_class, .right_class,
    .left_near_area, .left_far_area, .right_near_area, .right_far_area,
    .left_height_fraction, .right_height_fraction, .height, .add, .segment,
    .segment_command, .table_command, .factor,
    .dose                 (dose[1]),
    .stage8_coverage      (stage8_coverage[1]),
    .stage8_add           (stage8_add[1]),
    .stage8_segment       (stage8_segment[1]),
    .stage9_sum           (stage9_sum[1]),
    .\g_held[0].sum       (held0[1]),
    .\g_held[1].sum       (held1[1]),
    .\g_held[2].sum       (held2[1]),
    .\g_held[3].sum       (held3[1]),
    .stage10_code         (stage10_code[1]),
    .stage11_low_product  (stage11_low[1]),
    .stage11_high_product (stage11_high[1]),
    .stage12_product      (stage12_product[1])
  );

  // START IN RESET
  // Registers without reset start equal in both copies.
  logic started = 1'b0;

  always @(posedge stage_clock[8])
    started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (stage8_coverage[0] == stage8_coverage[1]);
      assume (stage8_add[0] == stage8_add[1]);
      assume (stage8_segment[0] == stage8_segment[1]);
      assume ((stage9_sum[0] | FORCED) == stage9_sum[1]);
      assume (stage10_code[0] == stage10_code[1]);
      assume (stage11_low[0] == stage11_low[1]);
      assume (stage11_high[0] == stage11_high[1]);
      assume (stage12_product[0] == stage12_product[1]);
      assume (dose[0] == dose[1]);
    end
  end

  // OUTPUT
  always @*
    assert (dose[0] == dose[1]);

  // STATE
  // The mutant reads its forced bits of the sum as 1, and every register
  // holds the same value in both copies.
  always @* begin
    assert (stage8_coverage[0] == stage8_coverage[1]);
    assert (stage8_add[0] == stage8_add[1]);
    assert (stage8_segment[0] == stage8_segment[1]);
    assert ((stage9_sum[0] | FORCED) == stage9_sum[1]);
    assert (held0[0] == held0[1]);
    assert (held1[0] == held1[1]);
    assert (held2[0] == held2[1]);
    assert (held3[0] == held3[1]);
    assert (stage10_code[0] == stage10_code[1]);
    assert (stage11_low[0] == stage11_low[1]);
    assert (stage11_high[0] == stage11_high[1]);
    assert (stage12_product[0] == stage12_product[1]);
  end

endmodule
