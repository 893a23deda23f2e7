// Stall count of the APB bridge against a shadow count, from any start state.
module stalls_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        ctrl_enable,
  input logic        table_request,
  input logic        table_command_write,
  input logic [5:0]  table_command_index,
  input logic [7:0]  table_command_data,
  input logic        status_request,
  input logic        clear_done,
  input logic        record_accepted,
  input logic        stripe_drained,
  input logic        unknown_record,
  input logic        malformed_record,
  input logic        queue_empty,
  input logic        decoder_idle,
  input logic        feeder_idle,
  input logic        drain_idle,
  input logic        bmp_valid,
  input logic        bmp_ready,
  input logic        table_taken,
  input logic        table_result_valid,
  input logic [7:0]  table_result_data
);

  // BRIDGE
  logic [31:0] status_bmp_stalls;
  logic [31:0] bmp_stall_count;
  logic        load_snapshot;

  apb_bridge u_bridge (
    .clk, .rst_n, .ctrl_enable, .table_request, .table_command_write,
    .table_command_index, .table_command_data, .status_request,
    .table_ack (), .table_response (), .compute_ready (), .status_ack (),
    .status_active (), .status_record_count (), .status_stripe_count (),
    .status_unknown_count (), .status_malformed_count (),
    .status_bmp_stalls,
    .clear_done, .accept_enable (), .record_accepted, .stripe_drained,
    .unknown_record, .malformed_record, .queue_empty, .decoder_idle,
    .feeder_idle, .drain_idle, .bmp_valid, .bmp_ready,
    .table_valid (), .table_write (), .table_index (), .table_data (),
    .table_taken, .table_result_valid, .table_result_data,
`ifdef SATURATE
    .saturate (&bmp_stall_count),
`endif
    .bmp_stall_count,
    .load_snapshot
  );

  // SHADOW COUNT
  logic [31:0] shadow;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shadow <= 32'd0;
    else if (bmp_valid && !bmp_ready)
      shadow <= (shadow == 32'hffff_ffff) ? 32'd0 : shadow + 32'd1;
  end

  // The proof starts from any state in which the count equals the shadow,
  // so that the wrap lies within reach of the base case.
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (shadow == bmp_stall_count);
  end

  // SNAPSHOT
  logic        loaded = 1'b0;
  logic [31:0] shadow_at_load;

  always @(posedge clk) begin
    loaded         <= load_snapshot;
    shadow_at_load <= shadow;
  end

  always @* begin
    assert (bmp_stall_count == shadow);
    if (loaded)
      assert (status_bmp_stalls == shadow_at_load);
  end

endmodule
