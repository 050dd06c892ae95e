// Lane input register, feeding the elastic buffer write side
module frla_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [35:0] rx_data,
  input  logic        rx_valid,
  output logic        wr_en,
  output logic [35:0] wr_data
);

  logic        rx_valid_reg;
  logic [35:0] rx_data_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_reg <= 1'b0;
    end else begin
      rx_valid_reg <= rx_valid;
    end
  end

  // Loaded every cycle so that the input path sees no enable mux
  always_ff @(posedge clk) begin
    rx_data_reg <= rx_data;
  end

  assign wr_en   = rx_valid_reg;
  assign wr_data = rx_data_reg;

endmodule
