// Tunnel output: packets and configuration responses onto tun_*.
// Responses are taken only between packets and go first when both wait. The
// selected word enters a two-register output stage (output register plus skid
// register), so tun_ready only steers the valid flops and the clock-gate
// enables, and the upstream ready comes from a flop. A packet's first word can
// reach the skid register while the last word of the packet before still waits
// at the port, so a response that is waiting when that last word is taken
// overtakes it there.
module frla_tunnel_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         pkt_valid,
  input  logic [127:0] pkt_data,
  input  logic         pkt_sop,
  input  logic         pkt_eop,
  output logic         pkt_ready,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         rsp_ready,
  output logic [127:0] tun_data,
  output logic         tun_valid,
  output logic         tun_sop,
  output logic         tun_eop,
  input  logic         tun_ready
);

  logic         in_packet;
  logic         select_response;
  logic         in_valid;
  logic         in_ready;
  logic [129:0] in_word;
  logic         accept;

  logic         main_valid;
  logic [129:0] main_word;
  logic         main_free;
  logic         main_load;
  logic         main_clk;

  logic         skid_valid;
  logic         skid_start;
  logic [129:0] skid_word;
  logic         overtake_word;
  logic         overtake;
  logic         skid_load;
  logic         skid_clk;

  // Source select
  assign select_response = rsp_valid & ~in_packet;
  assign in_valid        = select_response | pkt_valid;
  assign in_word         = select_response ? {1'b1, 1'b1, rsp_data} : {pkt_sop, pkt_eop, pkt_data};
  assign in_ready        = ~skid_valid & rst_n;
  assign accept          = in_valid & in_ready;
  assign rsp_ready       = (in_ready & select_response) | overtake;
  assign pkt_ready       = in_ready & ~select_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (pkt_valid && pkt_ready) begin
      in_packet <= ~pkt_eop;
    end
  end

  // Output and skid registers
  assign main_free     = ~main_valid | tun_ready;
  assign overtake_word = skid_valid & skid_start & rsp_valid;
  assign overtake      = main_free & overtake_word;
  assign main_load     = main_free & (skid_valid | accept);
  assign skid_load     = accept & ~main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_start <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
        skid_valid <= overtake;
      end else if (accept) begin
        skid_valid <= 1'b1;
        skid_start <= pkt_sop & ~select_response;
      end
    end
  end

  frla_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (overtake_word) begin
      main_word <= {1'b1, 1'b1, rsp_data};
    end else begin
      main_word <= skid_valid ? skid_word : in_word;
    end
  end

  frla_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  assign tun_valid = main_valid;
  assign tun_sop   = main_word[129];
  assign tun_eop   = main_word[128];
  assign tun_data  = main_word[127:0];

endmodule
