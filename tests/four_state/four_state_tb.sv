// Four-state check of the control outputs from reset onwards
`timescale 1ns/1ps
module four_state_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RX_PERIOD   = 3.0;
  localparam int  RESET_CORE_CYCLES = 40;
  localparam int  IDLE_CYCLES       = 300;
  localparam int  FINAL_CYCLES      = 100;

  logic         core_clk = 1'b0;
  logic [3:0]   rx_clk   = 4'd0;
  logic         core_rst_n;
  logic [3:0]   rx_rst_n;
  logic         tun_ready;
  logic [31:0]  cfg_data;
  logic         cfg_valid;
  logic [255:0] pt_in_data;
  logic         pt_in_valid;

  logic [127:0] tun_data;
  logic         tun_valid;
  logic         tun_sop;
  logic         tun_eop;
  logic         cfg_ready;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [15:0]  scan_out;

  frla dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_data0     (36'd0),
    .rx_valid0    (1'b0),
    .rx_clk1      (rx_clk[1]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_data1     (36'd0),
    .rx_valid1    (1'b0),
    .rx_clk2      (rx_clk[2]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_data2     (36'd0),
    .rx_valid2    (1'b0),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data3     (36'd0),
    .rx_valid3    (1'b0),
    .tun_data     (tun_data),
    .tun_valid    (tun_valid),
    .tun_sop      (tun_sop),
    .tun_eop      (tun_eop),
    .tun_ready    (tun_ready),
    .cfg_data     (cfg_data),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  // The lanes run at their own phases, so no two domains share an edge.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.37 + 0.71 * lane);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Checks on every core_clk edge
  // The port gates must hold tun_valid, cfg_ready and pt_out_valid low in
  // reset. The reset reaches them at the second edge, and we check from the
  // fourth. Every control output must be known from the first edge after the
  // reset ports rise.
  bit in_reset;
  bit checking;
  int checked;
  int unknown_cycles;
  int reports;
  int responses;
  int passed_words;
  int failures;
  bit unknown;

  function automatic void check(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      unknown = 1'b1;
      if (reports < 20) $display("UNKNOWN %t %s = %0h", $realtime, name, value);
      reports++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (in_reset && {tun_valid, cfg_ready, pt_out_valid} !== 3'b000) begin
      $display("FAIL %t tun_valid, cfg_ready, pt_out_valid = %b%b%b in reset", $realtime,
               tun_valid, cfg_ready, pt_out_valid);
      failures++;
    end
    if (checking) begin
      checked++;
      unknown = 1'b0;

      // Control outputs: every output but the data buses tun_data, pt_out_data and scan_out
      check("tun_valid", tun_valid);
      check("tun_sop", tun_sop);
      check("tun_eop", tun_eop);
      check("cfg_ready", cfg_ready);
      check("pt_out_valid", pt_out_valid);

      // A word that is presented must be whole
      if (tun_valid === 1'b1) check("tun_data", tun_data);
      if (pt_out_valid === 1'b1) check("pt_out_data", pt_out_data);

      unknown_cycles += unknown;
      if (tun_valid === 1'b1 && tun_ready && tun_sop === 1'b1 && tun_eop === 1'b1
          && tun_data[127:120] === 8'h03) begin
        responses++;
      end
      passed_words += (pt_out_valid === 1'b1);
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  // One request, held until it is taken
  task automatic request(logic [31:0] word);
    cfg_data  = word;
    cfg_valid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge core_clk);
      if (cfg_ready === 1'b1) begin
        #0.2;
        cfg_valid = 1'b0;
        return;
      end
    end
    $display("FAIL request %h not taken in 64 cycles", word);
    failures++;
    #0.2;
    cfg_valid = 1'b0;
  endtask

  // Reset, idle, requests and pass-through words
  localparam int REQUESTS = 4;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    in_reset    = 1'b0;
    checking    = 1'b0;
    core_rst_n  = 1'b0;
    rx_rst_n    = 4'd0;
    tun_ready   = 1'b1;
    cfg_data    = 32'd0;
    cfg_valid   = 1'b0;
    pt_in_data  = '0;
    pt_in_valid = 1'b0;

    core_cycles(3);
    in_reset = 1'b1;
    core_cycles(RESET_CORE_CYCLES - 3);
    in_reset   = 1'b0;
    checking   = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n   = 4'hF;
    core_cycles(IDLE_CYCLES);

    request({1'b0, 7'd1, 8'h00, 16'h0000});
    request({1'b1, 7'd2, 8'h00, 16'h0043});
    request({1'b0, 7'd3, 8'h01, 16'h0000});
    request({1'b0, 7'd4, 8'h7F, 16'h0000});

    pt_in_data  = {8{32'hC0DE_0001}};
    pt_in_valid = 1'b1;
    core_cycles(2);
    pt_in_valid = 1'b0;

    core_cycles(FINAL_CYCLES);
    if (responses != REQUESTS) begin
      $display("FAIL %0d responses for %0d requests", responses, REQUESTS);
      failures++;
    end
    if (passed_words != 2) begin
      $display("FAIL %0d pass-through words for 2", passed_words);
      failures++;
    end
    $display("%0d core cycles checked, %0d with an unknown output, %0d responses, %0d pass-through words",
             checked, unknown_cycles, responses, passed_words);
    $display("RESULT %s", (unknown_cycles == 0 && failures == 0) ? "pass" : "fail");
    $finish;
  end

endmodule
