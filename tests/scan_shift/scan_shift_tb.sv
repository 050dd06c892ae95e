// Scan shift of every chain at 100 MHz on all five clocks
`timescale 1ns/1ps
module scan_shift_tb;

  int unsigned shifts;
  string       stream_file;
  logic        stream [0:8191];

  logic        clock = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  frla dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .rx_clk0      (clock),
    .rx_rst_n0    (1'b1),
    .rx_data0     (36'd0),
    .rx_valid0    (1'b0),
    .rx_clk1      (clock),
    .rx_rst_n1    (1'b1),
    .rx_data1     (36'd0),
    .rx_valid1    (1'b0),
    .rx_clk2      (clock),
    .rx_rst_n2    (1'b1),
    .rx_data2     (36'd0),
    .rx_valid2    (1'b0),
    .rx_clk3      (clock),
    .rx_rst_n3    (1'b1),
    .rx_data3     (36'd0),
    .rx_valid3    (1'b0),
    .tun_data     (),
    .tun_valid    (),
    .tun_sop      (),
    .tun_eop      (),
    .tun_ready    (1'b1),
    .cfg_data     (32'd0),
    .cfg_valid    (1'b0),
    .cfg_ready    (),
    .pt_in_data   (256'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (),
    .pt_out_valid (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clock = ~clock;

  // Every chain takes the same stream. scan_in changes and scan_out is
  // sampled on the falling edge, half a period from the shifting edge.
  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("stream=%s", stream_file)) begin
      $fatal(1, "needs +shifts=N and +stream=FILE");
    end
    $readmemb(stream_file, stream, 0, shifts);
    scan_in = {16{stream[0]}};
    for (int unsigned shift = 1; shift <= shifts; shift++) begin
      @(negedge clock);
      $display("shift %0d %b", shift, scan_out);
      scan_in = {16{stream[shift]}};
    end
    $finish;
  end

endmodule
