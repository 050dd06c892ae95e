// Reset synchronizer with a retimed output
module frla_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two flops without a clear retime the assertion as well. The logic behind this
  // synchronizer resets synchronously, and a running neighbour must never see its
  // state or a port gate change between clock edges.
  always_ff @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  // Scan capture takes the reset straight from its port
  assign rst_n_out = test_mode ? rst_n_in : retime2;

endmodule
