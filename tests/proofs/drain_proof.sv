// Drain engine and its mutant side by side from one reset, on the same inputs.
module drain_proof (
  input logic clk,
  input logic rst_n,
  input logic stripe_closed,
  input logic stripe_bank,
  input logic bmp_ready
);

  // REFERENCE AND MUTANT
  logic       drain_read        [2];
  logic       drain_read_bank   [2];
  logic [7:0] drain_read_address[2];
  logic       drain_clear       [2];
  logic       drain_clear_bank  [2];
  logic [7:0] drain_clear_address[2];
  logic       drain_word_bank   [2];
  logic       fifo_write        [2];
  logic [3:0] fifo_write_pointer[2];
  logic [3:0] fifo_read_pointer [2];
  logic       bitmap_load       [2];
  logic       bitmap_bypass     [2];
  logic [1:0] bank_release      [2];
  logic       stripe_drained    [2];
  logic       drain_idle        [2];
  logic       bmp_valid         [2];
  logic       bmp_last          [2];

  logic       active        [2];
  logic       bank          [2];
  logic [7:0] read_address  [2];
  logic       released      [2];
  logic       pending       [2];
  logic       pending_bank  [2];
  logic       word_valid    [2];
  logic [3:0] credit        [2];
  logic [3:0] fifo_count    [2];
  logic [7:0] output_index  [2];

  drain_engine u_reference (
    .clk, .rst_n, .stripe_closed, .stripe_bank, .bmp_ready,
    .drain_read          (drain_read[0]),
    .drain_read_bank     (drain_read_bank[0]),
    .drain_read_address  (drain_read_address[0]),
    .drain_clear         (drain_clear[0]),
    .drain_clear_bank    (drain_clear_bank[0]),
    .drain_clear_address (drain_clear_address[0]),
    .drain_word_bank     (drain_word_bank[0]),
    .fifo_write          (fifo_write[0]),
    .fifo_write_pointer  (fifo_write_pointer[0]),
    .fifo_read_pointer   (fifo_read_pointer[0]),
    .bitmap_load         (bitmap_load[0]),
    .bitmap_bypass       (bitmap_bypass[0]),
    .bank_release        (bank_release[0]),
    .stripe_drained      (stripe_drained[0]),
    .drain_idle          (drain_idle[0]),
    .bmp_valid           (bmp_valid[0]),
    .bmp_last            (bmp_last[0]),
    .active              (active[0]),
    .bank                (bank[0]),
    .read_address        (read_address[0]),
    .released            (released[0]),
    .pending             (pending[0]),
    .pending_bank        (pending_bank[0]),
    .word_valid          (word_valid[0]),
    .credit              (credit[0]),
    .fifo_count          (fifo_count[0]),
    .output_index        (output_index[0])
  );

  drain_engine_mutant u_mutant (
    .clk, .rst_n, .stripe_closed, .stripe_bank, .bmp_ready,
    .drain_read          (drain_read[1]),
    .drain_read_bank     (drain_read_bank[1]),
    .drain_read_address  (drain_read_address[1]),
    .drain_clear         (drain_clear[1]),
    .drain_clear_bank    (drain_clear_bank[1]),
    .drain_clear_address (drain_clear_address[1]),
    .drain_word_bank     (drain_word_bank[1]),
    .fifo_write          (fifo_write[1]),
    .fifo_write_pointer  (fifo_write_pointer[1]),
    .fifo_read_pointer   (fifo_read_pointer[1]),
    .bitmap_load         (bitmap_load[1]),
    .bitmap_bypass       (bitmap_bypass[1]),
    .bank_release        (bank_release[1]),
    .stripe_drained      (stripe_drained[1]),
    .drain_idle          (drain_idle[1]),
    .bmp_valid           (bmp_valid[1]),
    .bmp_last            (bmp_last[1]),
    .active              (active[1]),
    .bank                (bank[1]),
    .read_address        (read_address[1]),
    .released            (released[1]),
    .pending             (pending[1]),
    .pending_bank        (pending_bank[1]),
    .word_valid          (word_valid[1]),
    .credit              (credit[1]),
    .fifo_count          (fifo_count[1]),
    .output_index        (output_index[1])
  );

  // START IN RESET
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // OUTPUTS
  always @* begin
    assert (drain_read[0] == drain_read[1]);
    assert (drain_read_bank[0] == drain_read_bank[1]);
    assert (drain_read_address[0] == drain_read_address[1]);
    assert (drain_clear[0] == drain_clear[1]);
    assert (drain_clear_bank[0] == drain_clear_bank[1]);
    assert (drain_clear_address[0] == drain_clear_address[1]);
    assert (drain_word_bank[0] == drain_word_bank[1]);
    assert (fifo_write[0] == fifo_write[1]);
    assert (fifo_write_pointer[0] == fifo_write_pointer[1]);
    assert (fifo_read_pointer[0] == fifo_read_pointer[1]);
    assert (bitmap_load[0] == bitmap_load[1]);
    assert (bitmap_bypass[0] == bitmap_bypass[1]);
    assert (bank_release[0] == bank_release[1]);
    assert (stripe_drained[0] == stripe_drained[1]);
    assert (drain_idle[0] == drain_idle[1]);
    assert (bmp_valid[0] == bmp_valid[1]);
    assert (bmp_last[0] == bmp_last[1]);
  end

  // STATE
  // Equal state in both copies, and released only while active, make the
  // claim inductive.
  always @* begin
    assert (active[0] == active[1]);
    assert (bank[0] == bank[1]);
    assert (read_address[0] == read_address[1]);
    assert (released[0] == released[1]);
    assert (pending[0] == pending[1]);
    assert (pending_bank[0] == pending_bank[1]);
    assert (word_valid[0] == word_valid[1]);
    assert (credit[0] == credit[1]);
    assert (fifo_count[0] == fifo_count[1]);
    assert (output_index[0] == output_index[1]);
    assert (active[0] || !released[0]);
  end

endmodule
