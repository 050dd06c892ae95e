// Configuration unit with the clear-on-write counter rule of release 1.1, a bad input for config_unit.py
// A request is registered at the port and executed in the next cycle: a write
// updates CTRL or clears a counter, a read samples the register before that
// cycle's increments. Each result goes into a four-entry response queue in
// request order, and cfg_ready is only high while the queue has room for
// every request already taken, so a taken request never waits.
module frla_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [31:0]     cfg_data,
  input  logic            cfg_valid,
  output logic            cfg_ready,
  output logic            rsp_valid,
  output logic [127:0]    rsp_data,
  input  logic            rsp_ready,
  output logic            enable,
  output logic            fec_enable,
  output logic            three_lanes,
  output logic [2:0]      rate,
  input  logic [3:0]      lane_locked,
  input  logic            aligned,
  input  logic            align_loss,
  input  logic            overrun,
  input  logic            pkt_dropped,
  input  logic            pkt_sent,
  input  logic [3:0]      lane_corrected,
  input  logic [3:0]      lane_uncorrectable,
  input  logic [3:0][1:0] lane_violations,
  input  logic [3:0]      lane_timeout
);

  localparam int NUM_COUNTERS = 20;
  localparam int QUEUE_DEPTH  = 4;
  localparam logic [15:0] CTRL_RESET = 16'h0043;

  // Counter index: 0 to 3 for addresses 02 to 05, 4 + address[3:0] for 10 to 1F
  typedef logic [4:0] counter_index_t;

  // Request register
  logic        request_valid;
  logic [31:0] request_data;
  logic        request_write;
  logic [6:0]  request_tag;
  logic [7:0]  request_address;
  logic [15:0] request_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid & cfg_ready;
    end
  end

  // Loaded every cycle to keep cfg_valid off the data enables
  always_ff @(posedge clk) begin
    request_data <= cfg_data;
  end

  assign request_write      = request_data[31];
  assign request_tag        = request_data[30:24];
  assign request_address    = request_data[23:16];
  assign request_write_data = request_data[15:0];

  // Address decode
  logic           is_ctrl;
  logic           is_status;
  logic           is_counter;
  counter_index_t counter_index;

  always_comb begin
    is_ctrl       = request_address == frla_pkg::REG_CTRL;
    is_status     = request_address == frla_pkg::REG_STATUS;
    is_counter    = 1'b0;
    counter_index = '0;
    if (request_address >= frla_pkg::REG_ALIGN_LOSS && request_address <= frla_pkg::REG_PKT_SENT) begin
      is_counter    = 1'b1;
      counter_index = {3'd0, request_address[1:0] ^ 2'b10};
    end else if (request_address[7:4] == 4'h1) begin
      is_counter    = 1'b1;
      counter_index = 5'd4 + 5'(request_address[3:0]);
    end
  end

  // CTRL
  logic [15:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RESET;
    end else if (request_valid && request_write && is_ctrl) begin
      ctrl <= request_write_data & 16'h0077;
    end
  end

  assign enable      = ctrl[0];
  assign fec_enable  = ctrl[1];
  assign three_lanes = ctrl[2];
  assign rate        = ctrl[6:4];

  // Event and status registers
  logic [3:0]                   locked_reg;
  logic                         aligned_reg;
  logic [NUM_COUNTERS-1:0][1:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_reg  <= 4'b0000;
      aligned_reg <= 1'b0;
      increment   <= '0;
    end else begin
      locked_reg   <= lane_locked;
      aligned_reg  <= aligned;
      increment[0] <= {1'b0, align_loss};
      increment[1] <= {1'b0, overrun};
      increment[2] <= {1'b0, pkt_dropped};
      increment[3] <= {1'b0, pkt_sent};
      for (int lane = 0; lane < 4; lane++) begin
        increment[4 + lane]  <= {1'b0, lane_corrected[lane]};
        increment[8 + lane]  <= {1'b0, lane_uncorrectable[lane]};
        increment[12 + lane] <= lane_violations[lane];
        increment[16 + lane] <= {1'b0, lane_timeout[lane]};
      end
    end
  end

  // Counters
  logic [NUM_COUNTERS-1:0][31:0] counter;

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        clear;
    logic        counter_clk;
    logic [31:0] count;
    logic [8:0]  low_sum;
    logic [23:0] high_next;
    logic        high_full;
    logic        saturate;

    assign clear = request_valid & request_write & is_counter & (counter_index == index);

    // The low byte and the upper 24 bits are added in parallel and joined by a
    // mux on the byte carry, so no 32-bit carry chain is left in the cycle.
    assign low_sum   = {1'b0, count[7:0]} + {7'd0, increment[index]};
    assign high_next = count[31:8] + 24'd1;
    assign saturate  = low_sum[8] & high_full;

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | (increment[index] != 2'd0) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    // A clear in the same cycle as an increment wins
    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        count <= 32'd0;
      end else if (saturate) begin
        count <= 32'hFFFF_FFFF;
      end else if (low_sum[8]) begin
        count <= {high_next, low_sum[7:0]};
      end else begin
        count[7:0] <= low_sum[7:0];
      end
    end

    // high_full lags the count by one increment. That is safe because after a
    // byte carry at least 127 more increments come before the next one.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        high_full <= 1'b0;
      end else begin
        high_full <= count[31:8] == 24'hFF_FFFF;
      end
    end

    assign counter[index] = count;
  end

  // Read mux, first half
  // Every register is sampled in the execute cycle, four or eight to a group,
  // and the group is picked a cycle later. The read value is still the one
  // before that cycle's increments.
  localparam int ENTRY_BITS = 49;

  logic                 bad_address;
  logic [31:0]          low_read;
  logic [3:0][31:0]     lane_read;
  logic                 response_valid;
  logic                 response_bad;
  logic [7:0]           response_address;
  logic [6:0]           response_tag;
  logic                 response_write;
  logic [31:0]          low_read_reg;
  logic [3:0][31:0]     lane_read_reg;
  logic                 read_clk;
  logic [31:0]          read_data;
  logic [ENTRY_BITS-1:0] response_word;

  assign bad_address = !(is_ctrl || is_status || is_counter);

  always_comb begin
    case (request_address[2:0])
      3'd0:    low_read = {16'd0, ctrl};
      3'd1:    low_read = {27'd0, aligned_reg, locked_reg};
      3'd2:    low_read = counter[0];
      3'd3:    low_read = counter[1];
      3'd4:    low_read = counter[2];
      3'd5:    low_read = counter[3];
      default: low_read = 32'd0;
    endcase
    for (int group = 0; group < 4; group++) begin
      lane_read[group] = counter[4 + 4 * group + int'(request_address[1:0])];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_bad     <= bad_address;
    response_address <= request_address;
    response_tag     <= request_tag;
    response_write   <= request_write;
  end

  frla_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    low_read_reg  <= low_read;
    lane_read_reg <= lane_read;
  end

  // Read mux, second half
  always_comb begin
    if (response_write || response_bad) begin
      read_data = 32'd0;
    end else if (response_address[4]) begin
      read_data = lane_read_reg[response_address[3:2]];
    end else begin
      read_data = low_read_reg;
    end
  end

  assign response_word = {response_bad, response_address, response_tag, response_write, read_data};

  // Response queue: {bad address, address, tag, write flag, read data}
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [1:0]                             queue_write_ptr;
  logic [1:0]                             queue_read_ptr;
  logic [2:0]                             queue_count;
  logic [2:0]                             in_flight;
  logic [2:0]                             in_flight_next;
  logic                                   pop;
  logic [ENTRY_BITS-1:0]                  head;

  assign pop = rsp_valid & rsp_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_word;

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      ((response_valid & (queue_write_ptr == entry)) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= response_word;
    end

    assign queue_entry[entry] = entry_word;
  end

  // Requests still in the request or response register count against the
  // queue, so an accepted request always finds a free entry.
  assign in_flight      = queue_count + {2'd0, request_valid} + {2'd0, response_valid};
  assign in_flight_next = in_flight + {2'd0, cfg_valid & cfg_ready} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 3'd0;
      cfg_ready       <= 1'b0;
    end else begin
      if (response_valid) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
      queue_count <= queue_count + {2'd0, response_valid} - {2'd0, pop};
      cfg_ready   <= in_flight_next < 3'(QUEUE_DEPTH);
    end
  end

  assign rsp_valid = queue_count != 3'd0;
  assign head      = queue_entry[queue_read_ptr];

  always_comb begin
    rsp_data          = 128'd0;
    rsp_data[127:120] = frla_pkg::TUN_CONFIG;
    rsp_data[113]     = head[48];
    rsp_data[111:104] = head[47:40];
    rsp_data[103:97]  = head[39:33];
    rsp_data[96]      = head[32];
    rsp_data[95:64]   = head[31:0];
  end

endmodule
