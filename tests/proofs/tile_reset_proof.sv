// A tile and its mutant in one miter, from one reset, with no command at the edges that the tile ignores after it.
module tile_reset_proof #(
  parameter int FIRST_EDGE = 3            // first edge after the rise of rst_n with a command
) (
  input logic        clk,
  input logic        rst_n,
  input logic        row_valid,
  input logic [1:0]  row_kind,
  input logic        row_bank,
  input logic [7:0]  row_addr,
  input logic [5:0]  row_tag,
  input logic        row_hold,
  input logic        row_add,
  input logic [8:0]  row_height,
  input logic [26:0] row_left_offset,
  input logic [26:0] row_right_offset,
  input logic [15:0] row_left_slope,
  input logic [15:0] row_right_slope,
  input logic [22:0] row_left_inverse,
  input logic [22:0] row_right_inverse,
  input logic [3:0]  row_left_shift,
  input logic [3:0]  row_right_shift,
  input logic [7:0]  row_table_data,
  input logic [7:0]  scan_in
);

  // COMMANDS
  // Edges are counted after the rise of rst_n, and a command seen at edge N
  // was presented while the count read N - 1.
  logic [1:0] edge_count;
  logic       allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edge_count <= 2'd0;
    else if (edge_count != 2'd3)
      edge_count <= edge_count + 2'd1;
  end

  assign allowed = edge_count >= 2'(FIRST_EDGE - 1);

  // MITER
  // Every output, every register with reset, and the input and clock of
  // every register without reset are compared, but not the synchronizers or
  // the clock gates' latches.
  logic trigger;
  logic reference_meta;
  logic reference_released;
  logic mutant_meta;
  logic mutant_released;

  tile_miter u_miter (
    .in_row_valid         (row_valid && allowed),
    .in_row_kind          (row_kind),
    .in_row_bank          (row_bank),
    .in_row_addr          (row_addr),
    .in_row_tag           (row_tag),
    .in_row_hold          (row_hold),
    .in_row_add           (row_add),
    .in_row_height        (row_height),
    .in_row_left_offset   (row_left_offset),
    .in_row_right_offset  (row_right_offset),
    .in_row_left_slope    (row_left_slope),
    .in_row_right_slope   (row_right_slope),
    .in_row_left_inverse  (row_left_inverse),
    .in_row_right_inverse (row_right_inverse),
    .in_row_left_shift    (row_left_shift),
    .in_row_right_shift   (row_right_shift),
    .in_row_table_data    (row_table_data),
    .in_clk               (clk),
    .in_rst_n             (rst_n),
    .in_scan_en           (1'b0),
    .in_test_mode         (1'b0),
    .in_scan_in           (scan_in),
    .trigger              (trigger),
    .reference_meta       (reference_meta),
    .reference_released   (reference_released),
    .mutant_meta          (mutant_meta),
    .mutant_released      (mutant_released)
  );

  // CLOCK AND START
  // The clock toggles at every step, so that the induction sees clock
  // edges, and rst_n is low for the first two of them.
  logic [2:0] steps = 3'd0;
  logic       clk_before;

  always @($global_clock) begin
    clk_before <= clk;
    if (steps != 3'd7)
      steps <= steps + 3'd1;
  end

  always @* begin
    if (steps == 3'd0)
      assume (!clk);
    else
      assume (clk != clk_before);
    if (steps < 3'd4)
      assume (!rst_n);
    assert (!trigger);
  end

  // SYNCHRONIZERS
  // The reference releases at edge 2 and the mutant at edge 1, because its
  // first stage keeps loading 1 while rst_n is low. These states make the
  // comparison inductive.
  always @* begin
    case (edge_count)
      2'd0:    assert (!reference_meta && !reference_released && !mutant_released);
      2'd1:    assert (reference_meta && !reference_released && mutant_meta && mutant_released);
      default: assert (reference_meta && reference_released && mutant_meta && mutant_released);
    endcase
  end

endmodule
