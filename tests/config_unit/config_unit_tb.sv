// Unit check of the frla_config counters near saturation, under either counter rule
module config_unit_tb;
  import frla_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_COUNTERS = 20;

  // Counters used here, by index and address
  localparam int ALIGN_LOSS   = 0;
  localparam int PKT_SENT     = 3;
  localparam int VIOLATION_0  = 12;
  localparam int VIOLATION_1  = 13;
  localparam int TIMEOUT_3    = 19;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [31:0]      cfg_data = '0;
  logic             cfg_valid = 1'b0;
  logic             cfg_ready;
  logic             rsp_valid;
  logic [127:0]     rsp_data;
  logic [3:0][1:0]  lane_violations;
  int               drive [NUM_COUNTERS];

  frla_config dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .cfg_data           (cfg_data),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_ready          (1'b1),
    .enable             (),
    .fec_enable         (),
    .three_lanes        (),
    .rate               (),
    .lane_locked        (4'h0),
    .aligned            (1'b0),
    .align_loss         (drive[0] != 0),
    .overrun            (drive[1] != 0),
    .pkt_dropped        (drive[2] != 0),
    .pkt_sent           (drive[3] != 0),
    .lane_corrected     ({drive[7] != 0, drive[6] != 0, drive[5] != 0, drive[4] != 0}),
    .lane_uncorrectable ({drive[11] != 0, drive[10] != 0, drive[9] != 0, drive[8] != 0}),
    .lane_violations    (lane_violations),
    .lane_timeout       ({drive[19] != 0, drive[18] != 0, drive[17] != 0, drive[16] != 0})
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) lane_violations[lane] = 2'(drive[12 + lane]);
  end

  always #0.5 clk = ~clk;

  // Results
  bit    fetch_and_clear;
  string scenario;
  int    scenario_errors;
  string scenario_first;
  int    passed = 0;
  int    failed = 0;

  function automatic void error(string message);
    if (scenario_errors == 0) scenario_first = $sformatf("[%0t] %s", $time, message);
    scenario_errors++;
  endfunction

  function automatic string counter_name(int index);
    case (index)
      ALIGN_LOSS:  return "ALIGN_LOSS";
      PKT_SENT:    return "PKT_SENT";
      VIOLATION_0: return "VIOLATION[0]";
      VIOLATION_1: return "VIOLATION[1]";
      TIMEOUT_3:   return "TIMEOUT[3]";
      default:     return $sformatf("counter %0d", index);
    endcase
  endfunction

  function automatic bit [7:0] counter_address(int index);
    return (index < 4) ? 8'(REG_ALIGN_LOSS + index) : 8'(REG_CORRECTED + index - 4);
  endfunction

  // Reference counters. An event counts one cycle after it is driven, because the event
  // inputs are registered, and a request executes in the cycle after it is taken.
  bit [31:0] expected [NUM_COUNTERS];
  int        increment [NUM_COUNTERS];
  bit        executing = 1'b0;
  bit [31:0] executed;
  bit [31:0] requests [$];
  bit [31:0] in_flight [$];
  bit [31:0] in_flight_answers [$];
  bit [6:0]  next_tag = 0;

  function automatic bit [31:0] counter_add(bit [31:0] count, int step);
    longint sum;
    sum = longint'(count) + step;
    return (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  function automatic int counter_index(bit [7:0] address);
    if (address >= REG_ALIGN_LOSS && address <= REG_PKT_SENT) return int'(address - REG_ALIGN_LOSS);
    if (address >= REG_CORRECTED && address < REG_CORRECTED + 8'd16) return 4 + int'(address - REG_CORRECTED);
    return -1;
  endfunction

  always @(posedge clk) begin
    int target;
    if (!rst_n) begin
      expected = '{default: 0};
      increment = '{default: 0};
      executing = 1'b0;
    end else begin
      // The design's counts at this edge are those left by the edge before
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        if (dut.counter[index] != expected[index]) begin
          error($sformatf("%s holds %08x, expected %08x", counter_name(index), dut.counter[index], expected[index]));
        end
      end

      // Execute
      target = executing ? counter_index(executed[23:16]) : -1;
      if (executing) begin
        in_flight.push_back(executed);
        in_flight_answers.push_back((executed[31] && !fetch_and_clear) ? 32'd0 : expected[target]);
      end
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        if (index == target && executed[31]) expected[index] = fetch_and_clear ? 32'(increment[index]) : 32'd0;
        else expected[index] = counter_add(expected[index], increment[index]);
      end

      // Register the events and the request
      increment = drive;
      executing = cfg_valid && cfg_ready;
      if (executing) begin
        executed = requests.pop_front();
        if (executed != cfg_data) error($sformatf("request %08x taken, %08x expected", cfg_data, executed));
      end
    end
  end

  // Responses in request order
  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      if (in_flight.size() == 0) begin
        error($sformatf("response %032x with no request outstanding", rsp_data));
      end else begin
        bit [31:0]  request;
        bit [31:0]  value;
        bit [127:0] word;
        request = in_flight.pop_front();
        value = in_flight_answers.pop_front();
        word = '0;
        word[127:120] = TUN_CONFIG;
        word[111:104] = request[23:16];
        word[103:97] = request[30:24];
        word[96] = request[31];
        word[95:64] = value;
        if (rsp_data != word) begin
          error($sformatf("%s of %s answers %08x, expected %08x", request[31] ? "write" : "read",
                          counter_name(counter_index(request[23:16])), rsp_data[95:64], value));
        end
      end
    end
  end

  // Requests are presented from a falling edge and held until taken
  always @(negedge clk) begin
    cfg_valid = requests.size() > 0;
    cfg_data = (requests.size() > 0) ? requests[0] : 32'd0;
  end

  function automatic void request(bit write, int index);
    requests.push_back({write, next_tag, counter_address(index), 16'hA5C3});
    next_tag++;
  endfunction

  // Count and lookahead flag of one counter, set between edges while nothing is pending on it
  task automatic deposit(int index, bit [31:0] value);
    bit full;
    full = value[31:8] == 24'hFF_FFFF;
    case (index)
      ALIGN_LOSS:  begin dut.g_counter[0].count = value;  dut.g_counter[0].high_full = full;  end
      PKT_SENT:    begin dut.g_counter[3].count = value;  dut.g_counter[3].high_full = full;  end
      VIOLATION_0: begin dut.g_counter[12].count = value; dut.g_counter[12].high_full = full; end
      VIOLATION_1: begin dut.g_counter[13].count = value; dut.g_counter[13].high_full = full; end
      TIMEOUT_3:   begin dut.g_counter[19].count = value; dut.g_counter[19].high_full = full; end
      default:     error($sformatf("no deposit for counter %0d", index));
    endcase
    expected[index] = value;
  endtask

  // Gated clock of TIMEOUT[3]
  int gated_edges = 0;
  always @(posedge dut.g_counter[19].counter_clk) gated_edges++;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic settle();
    while (requests.size() > 0 || in_flight.size() > 0 || executing) @(negedge clk);
    cycles(4);
  endtask

  task automatic expect_equal(string what, bit [31:0] value, bit [31:0] wanted);
    if (value != wanted) error($sformatf("%s is %08x, expected %08x", what, value, wanted));
  endtask

  task automatic begin_scenario(string name);
    scenario = name;
    scenario_errors = 0;
    scenario_first = "";
  endtask

  // A scenario that failed leaves the reference where the design is, so that the next one
  // is judged on its own
  task automatic end_scenario();
    settle();
    if (scenario_errors == 0) begin
      passed++;
      $display("PASS %s", scenario);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors, first %s", scenario, scenario_errors, scenario_first);
      for (int index = 0; index < NUM_COUNTERS; index++) expected[index] = dut.counter[index];
    end
  endtask

  // A read every period cycles while the counters run
  task automatic run_reading(int count, int period, int index);
    for (int i = 0; i < count; i++) begin
      if (i % period == 0) request(1'b0, index);
      cycles(1);
    end
  endtask

  initial begin
    string rule;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("rule=%s", rule)) rule = "1.2";
    fetch_and_clear = rule != "1.1";
    drive = '{default: 0};
    cycles(6);
    rst_n = 1'b1;
    cycles(4);

    // The lookahead flag is set one increment after the byte carry into FFFFFF
    begin_scenario("saturation by one");
    deposit(PKT_SENT, 32'hFFFF_FEF0);
    drive[PKT_SENT] = 1;
    run_reading(300, 23, PKT_SENT);
    request(1'b0, PKT_SENT);
    settle();
    expect_equal("PKT_SENT", dut.counter[PKT_SENT], 32'hFFFF_FFFF);
    end_scenario();

    // From an odd count the last step is a carry, from an even one it ends on FFFFFFFF
    begin_scenario("saturation by two");
    deposit(VIOLATION_0, 32'hFFFF_FEF1);
    deposit(VIOLATION_1, 32'hFFFF_FEF0);
    drive[VIOLATION_0] = 2;
    drive[VIOLATION_1] = 2;
    run_reading(200, 19, VIOLATION_0);
    request(1'b0, VIOLATION_1);
    settle();
    expect_equal("VIOLATION[0]", dut.counter[VIOLATION_0], 32'hFFFF_FFFF);
    expect_equal("VIOLATION[1]", dut.counter[VIOLATION_1], 32'hFFFF_FFFF);
    end_scenario();

    // Saturated counters written while they still count, each write followed by a read in the
    // next cycle, which sees what the write left
    begin_scenario("write to a saturated counter with an increment");
    request(1'b1, PKT_SENT);
    request(1'b0, PKT_SENT);
    request(1'b1, VIOLATION_0);
    request(1'b0, VIOLATION_0);
    settle();
    end_scenario();

    // After the clear the lookahead flag still holds its last value for one increment, which
    // must not saturate the count at the next byte carries
    begin_scenario("count on after a saturated clear");
    run_reading(420, 37, VIOLATION_0);
    request(1'b0, PKT_SENT);
    settle();
    drive[PKT_SENT] = 0;
    drive[VIOLATION_0] = 0;
    drive[VIOLATION_1] = 0;
    settle();
    if (dut.counter[VIOLATION_0] < 32'd768 || dut.counter[VIOLATION_0] == 32'hFFFF_FFFF) begin
      error($sformatf("VIOLATION[0] is %08x after the clear, past three byte carries was expected", dut.counter[VIOLATION_0]));
    end
    end_scenario();

    // A write with no increment in its cycle opens the counter's clock gate on its own
    begin_scenario("clear with no increment");
    deposit(TIMEOUT_3, 32'hFFFF_FFFF);
    cycles(8);
    gated_edges = 0;
    cycles(8);
    if (gated_edges != 0) error($sformatf("gated clock of TIMEOUT[3] ticked %0d times while idle", gated_edges));
    request(1'b1, TIMEOUT_3);
    request(1'b0, TIMEOUT_3);
    settle();
    if (gated_edges != 1) error($sformatf("gated clock of TIMEOUT[3] ticked %0d times for one clear", gated_edges));
    expect_equal("TIMEOUT[3]", dut.counter[TIMEOUT_3], 32'd0);
    drive[TIMEOUT_3] = 1;
    run_reading(300, 29, TIMEOUT_3);
    drive[TIMEOUT_3] = 0;
    settle();
    expect_equal("TIMEOUT[3]", dut.counter[TIMEOUT_3], 32'd300);
    end_scenario();

    // Carries into the upper bytes away from saturation
    begin_scenario("carry through the upper bytes");
    deposit(ALIGN_LOSS, 32'h00FF_FFF0);
    drive[ALIGN_LOSS] = 1;
    run_reading(40, 7, ALIGN_LOSS);
    drive[ALIGN_LOSS] = 0;
    settle();
    expect_equal("ALIGN_LOSS", dut.counter[ALIGN_LOSS], 32'h0100_0018);
    end_scenario();

    $display("UNIT rule %s: %0d passed, %0d failed", rule, passed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT timeout");
    $finish;
  end

endmodule
