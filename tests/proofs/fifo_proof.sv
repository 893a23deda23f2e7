// The trapezoid FIFO and its mutant in one miter, from one reset, on the same inputs.
module fifo_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         inv_valid,
  input logic [157:0] inv_data,
  input logic         fifo_pop
);

  // MITER
  logic       trigger;
  logic [2:0] count;

  fifo_miter u_miter (
    .in_clk       (clk),
    .in_rst_n     (rst_n),
    .in_scan_en   (1'b0),
    .in_inv_valid (inv_valid),
    .in_inv_data  (inv_data),
    .in_fifo_pop  (fifo_pop),
    .trigger      (trigger),
    .gold_count   (count)
  );

  // CLOCK AND START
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

  // The count never passes 4, where the mutant's compare differs (6 and 7).
  always @* begin
    assert (count <= 3'd4);
  end

endmodule
