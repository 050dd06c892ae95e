// Two-stage pass-through of the neighbouring slice's bus
module frla_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // West stage
  frla_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // East stage
  frla_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_data  = stage2_data;
  assign out_valid = stage2_valid;

endmodule
