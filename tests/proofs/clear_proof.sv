// One merge slice from reset through its buffer clear, then drain reads of any word of either bank.
module clear_proof (
  input logic       clk,
  input logic       rst_n,
  input logic       read,
  input logic       read_bank,
  input logic [7:0] read_address,
  input logic [1:0] dose_kind,
  input logic       dose_bank,
  input logic [7:0] dose_addr,
  input logic [31:0] dose_data
);

  logic clear_done;

  // No tile command and no drain clear reaches the slice, as in the block
  // until the clear has ended. Reads start once it has.
  merge_slice u_slice (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .dose_valid          (1'b0),
    .dose_kind           (dose_kind),
    .dose_bank           (dose_bank),
    .dose_addr           (dose_addr),
    .dose_data           (dose_data),
    .stripe_closed       (),
    .stripe_bank         (),
    .table_result_valid  (),
    .table_result_data   (),
    .clear_done          (clear_done),
    .drain_read          (read && clear_done),
    .drain_read_bank     (read_bank),
    .drain_read_address  (read_address),
    .drain_clear         (1'b0),
    .drain_clear_bank    (1'b0),
    .drain_clear_address (8'd0),
    .drain_word_bank     (1'b0),
    .fifo_write          (1'b0),
    .fifo_write_pointer  (4'd0),
    .fifo_read_pointer   (4'd0),
    .bitmap_load         (1'b0),
    .bitmap_bypass       (1'b0),
    .bitmap_word         ()
  );

  // ONE RESET
  logic [8:0] cycles = '0;

  always @(posedge clk)
    if (cycles != 9'h1ff)
      cycles <= cycles + 9'd1;

  always @* begin
    if (cycles == 9'd0)
      assume (!rst_n);
    else
      assume (rst_n);
  end

  // The clear takes 256 cycles after the release.
  always @*
    if (cycles >= 9'd258)
      assert (clear_done);

endmodule
