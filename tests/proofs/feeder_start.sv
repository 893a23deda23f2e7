`timescale 1ns/1ps

module feeder_start (
  input logic       clk,
  input logic       rst_n,                // the tiles' rst_n
  input logic [3:0] row_valid
);

  // The buffer clear takes the first 256 edges after the release, and no
  // tile command may come before it ends.
  int unsigned first_edge = 257;
  int unsigned edge_count = 0;
  int unsigned releases   = 0;
  int unsigned earliest   = 0;            // 0 until the first command

  initial
    void'($value$plusargs("feeder_first_edge=%d", first_edge));

  // EDGES AFTER EACH RELEASE
  // rst_n rises at an edge of its synchronizer, and the tiles count edge 1
  // at the next one, where this block first sees it high.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      edge_count <= 0;
    end else begin
      if (edge_count == 0)
        releases <= releases + 1;

      if (row_valid !== 4'd0) begin
        if (earliest == 0 || edge_count + 1 < earliest)
          earliest <= edge_count + 1;
        if (edge_count + 1 < first_edge)
          $error("tile command %b at edge %0d after a release, before edge %0d",
                 row_valid, edge_count + 1, first_edge);
      end

      edge_count <= edge_count + 1;
    end
  end

  final
    $display("FEEDER START: release count %0d, first tile command at edge %0d at the earliest",
             releases, earliest);

endmodule

bind palmira_rast feeder_start u_feeder_start (
  .clk       (clk),
  .rst_n     (compute_rst_n),
  .row_valid (row_valid)
);
