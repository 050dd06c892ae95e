// Syndromes S0 to S3 of the code word being written, two characters a cycle
module frla_rs_syndrome
  import frla_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic [1:0]      in_valid,
  input  logic [1:0][15:0] in_values,
  input  logic [1:0]      in_first,
  input  logic [1:0]      in_last,

  output logic            out_valid,
  output logic [31:0]     out_syndromes
);

  function automatic logic [7:0] gf_power(input int exponent);
    gf_power = 8'd1;
    for (int i = 0; i < exponent; i++) begin
      gf_power = gf_power[7] ? ((gf_power << 1) ^ GF_POLY[7:0]) : (gf_power << 1);
    end
  endfunction

  // Multiply by a constant: XOR of the shifted and reduced copies of a
  function automatic logic [7:0] gf_scale(input logic [7:0] a, input int exponent);
    logic [7:0] term;
    gf_scale = 8'd0;
    term     = gf_power(exponent);
    for (int i = 0; i < 8; i++) begin
      if (a[i]) begin
        gf_scale = gf_scale ^ term;
      end
      term = term[7] ? ((term << 1) ^ GF_POLY[7:0]) : (term << 1);
    end
  endfunction

  // One character: S_j = S_j * alpha^(2j) + high * alpha^j + low
  function automatic logic [3:0][7:0] absorb(input logic [3:0][7:0] syndromes, input logic [15:0] value);
    for (int j = 0; j < 4; j++) begin
      absorb[j] = gf_scale(syndromes[j], 2 * j) ^ gf_scale(value[15:8], j) ^ value[7:0];
    end
  endfunction

  logic [3:0][7:0] syndromes;
  logic [3:0][7:0] start0;
  logic [3:0][7:0] after0;
  logic [3:0][7:0] start1;
  logic [3:0][7:0] after1;
  logic            done0;
  logic            done1;

  // Two characters in sequence
  assign start0 = (in_valid[0] && in_first[0]) ? '0 : syndromes;
  assign after0 = in_valid[0] ? absorb(start0, in_values[0]) : start0;
  assign start1 = (in_valid[1] && in_first[1]) ? '0 : after0;
  assign after1 = in_valid[1] ? absorb(start1, in_values[1]) : start1;
  assign done0  = in_valid[0] && in_last[0];
  assign done1  = in_valid[1] && in_last[1];

  logic accumulate_clock;
  logic result_clock;

  frla_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      ((in_valid != 2'd0) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    syndromes <= after1;
  end

  // A code word is 99 characters, so at most one ends in a cycle
  frla_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (done0 || done1 || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    out_syndromes <= done1 ? after1 : after0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= done0 || done1;
    end
  end

endmodule
