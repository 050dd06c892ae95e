// 16b/18b decode of the two characters of an elastic-buffer entry
module frla_decode
  import frla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [35:0] in_data,
  output logic        out_valid,
  output logic [33:0] out_chars,
  output logic [1:0]  out_violation
);

  logic [33:0] chars;
  logic [1:0]  violation;

  // Per character class
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [1:0]  header;
      logic [15:0] value;
      header = in_data[18*i+16 +: 2];
      value  = in_data[18*i +: 16];
      violation[i]       = !(header == HDR_DATA || (header == HDR_CTRL && is_control_code(value)));
      chars[17*i+16]     = header != HDR_DATA;
      chars[17*i +: 16]  = value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_violation <= 2'b00;
    end else begin
      out_valid     <= in_valid;
      out_violation <= in_valid ? violation : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    out_chars <= chars;
  end

endmodule
