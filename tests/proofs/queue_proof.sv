// The record queue and its mutant in one miter, with every reset held over two clock edges.
module queue_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        rec_valid,
  input logic [63:0] rec_data,
  input logic        accept_enable,
  input logic        queue_ready
);

  // MITER
  logic        trigger;
  logic        read_low;
  logic        low_due;
  logic        high_due;
  logic        low_landed;
  logic        high_landed;
  logic        reference_read_high;
  logic        mutant_read_high;
  logic [31:0] reference_read_data;
  logic [31:0] mutant_read_data;
  logic [31:0] reference_read_word;
  logic [31:0] mutant_read_word;

  queue_miter u_miter (
    .in_clk              (clk),
    .in_rst_n            (rst_n),
    .in_rec_valid        (rec_valid),
    .in_rec_data         (rec_data),
    .in_accept_enable    (accept_enable),
    .in_queue_ready      (queue_ready),
    .trigger             (trigger),
    .read_low            (read_low),
    .low_due             (low_due),
    .high_due            (high_due),
    .low_landed          (low_landed),
    .high_landed         (high_landed),
    .reference_read_high (reference_read_high),
    .mutant_read_high    (mutant_read_high),
    .reference_read_data (reference_read_data),
    .mutant_read_data    (mutant_read_data),
    .reference_read_word (reference_read_word),
    .mutant_read_word    (mutant_read_word)
  );

  // CLOCK AND RESET
  // The queue takes its reset from a two-stage synchronizer, which holds it
  // low over at least two clk edges and releases it after an edge
  // (specification, section Clocks, resets and modes). A step is half a
  // clk cycle, and rst_n changes only between an edge and the next.
  logic clk_before;
  logic rst_n_before;
  logic started = 1'b0;

  always @($global_clock) begin
    clk_before   <= clk;
    rst_n_before <= rst_n;
    started      <= 1'b1;
  end

  logic [1:0] low_edges = 2'd0;    // edges in the current reset
  logic [1:0] read_edges = 2'd0;   // edges since the first read after it

  always @(posedge clk) begin
    if (rst_n)
      low_edges <= 2'd0;
    else if (low_edges != 2'd3)
      low_edges <= low_edges + 2'd1;

    if (!rst_n)
      read_edges <= 2'd0;
    else if ((read_edges != 2'd0 || read_low) && read_edges != 2'd3)
      read_edges <= read_edges + 2'd1;
  end

  always @* begin
    if (!started) begin
      assume (!clk && !rst_n);
    end else begin
      assume (clk != clk_before);
      if (clk)
        assume (rst_n == rst_n_before);
      if (!rst_n_before && rst_n)
        assume (low_edges >= 2'd2);
    end
  end

  // CLAIM
  // Outputs and every register with reset but read_high are compared by the
  // miter, and the record and entries through their inputs. read_high is
  // equal from the first edge of a reset on. A stray read at that edge can
  // leave other read data in the mutant, which the first read after the
  // reset replaces before any entry takes it.
  always @* begin
    assert (!trigger);
    if (rst_n || low_edges != 2'd0)
      assert (reference_read_high == mutant_read_high);
    if (read_edges == 2'd0)
      assert (!reference_read_high && !low_due && !high_due);
    if (read_edges != 2'd0)
      assert (reference_read_data == mutant_read_data);
    if (read_edges >= 2'd2)
      assert (reference_read_word == mutant_read_word);
    else
      assert (!low_landed && !high_landed);
  end

endmodule
