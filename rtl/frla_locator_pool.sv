// Locator pool: holds up to two requests per lane and hands them to the
// engines oldest first. An order queue of lane numbers records arrivals, with
// requests of one cycle queued in lane order, and its head names the lane whose
// oldest request goes to the lowest free engine. Results go back on the lane's
// res_* port, one per lane a cycle, lowest engine first.
module frla_locator_pool
  import frla_pkg::*;
#(
  parameter int NUM_LOCATORS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][2:0]  req_slot,
  input  logic [3:0][31:0] req_syndromes,

  output logic [3:0]       res_valid,
  output logic [3:0][2:0]  res_slot,
  output logic [3:0][33:0] res_data
);

  // Per-lane request holding
  logic [3:0]            lane_accept;
  logic [3:0]            lane_pop;
  logic [3:0][1:0]       lane_count;
  logic [3:0]            lane_write_index;
  logic [3:0]            lane_read_index;
  logic [3:0][1:0][2:0]  hold_slot;
  logic [3:0][1:0][31:0] hold_syndromes;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign req_ready[lane]   = (lane_count[lane] != 2'd2);
    assign lane_accept[lane] = req_valid[lane] && req_ready[lane];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic        entry_clock;
      logic [2:0]  entry_slot;
      logic [31:0] entry_syndromes;

      frla_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((lane_accept[lane] && lane_write_index[lane] == entry[0]) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot      <= req_slot[lane];
        entry_syndromes <= req_syndromes[lane];
      end

      assign hold_slot[lane][entry]      = entry_slot;
      assign hold_syndromes[lane][entry] = entry_syndromes;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count[lane]       <= 2'd0;
        lane_write_index[lane] <= 1'b0;
        lane_read_index[lane]  <= 1'b0;
      end else begin
        lane_count[lane] <= lane_count[lane] + {1'b0, lane_accept[lane]} - {1'b0, lane_pop[lane]};
        if (lane_accept[lane]) begin
          lane_write_index[lane] <= !lane_write_index[lane];
        end
        if (lane_pop[lane]) begin
          lane_read_index[lane] <= !lane_read_index[lane];
        end
      end
    end
  end

  // Arrival order queue
  // Eight entries hold every request the lanes can hold, and it never overflows.
  logic [7:0][1:0] order_lane;
  logic [2:0]      order_head;
  logic [3:0]      order_count;
  logic [3:0][2:0] push_offset;
  logic [2:0]      push_total;
  logic            order_pop;

  always_comb begin
    push_total = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      push_offset[lane] = push_total;
      push_total        = push_total + {2'd0, lane_accept[lane]};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_accept[lane]) begin
        order_lane[order_head + order_count[2:0] + push_offset[lane]] <= lane[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= 3'd0;
      order_count <= 4'd0;
    end else begin
      order_count <= order_count + {1'b0, push_total} - {3'd0, order_pop};
      if (order_pop) begin
        order_head <= order_head + 3'd1;
      end
    end
  end

  // Dispatch to the lowest free engine
  logic [NUM_LOCATORS-1:0] engine_ready;
  logic [NUM_LOCATORS-1:0] engine_start;
  logic [1:0]              dispatch_lane;
  logic [4:0]              dispatch_tag;
  logic [31:0]             dispatch_syndromes;

  assign dispatch_lane      = order_lane[order_head];
  assign order_pop          = (order_count != 4'd0) && (engine_ready != '0);
  assign dispatch_tag       = {dispatch_lane, hold_slot[dispatch_lane][lane_read_index[dispatch_lane]]};
  assign dispatch_syndromes = hold_syndromes[dispatch_lane][lane_read_index[dispatch_lane]];

  always_comb begin
    lane_pop = 4'd0;
    lane_pop[dispatch_lane] = order_pop;
  end

  always_comb begin
    engine_start = '0;
    for (int engine = NUM_LOCATORS - 1; engine >= 0; engine--) begin
      if (engine_ready[engine]) begin
        engine_start = '0;
        engine_start[engine] = order_pop;
      end
    end
  end

  // Engines
  logic [NUM_LOCATORS-1:0]        engine_done;
  logic [NUM_LOCATORS-1:0]        engine_taken;
  logic [NUM_LOCATORS-1:0][4:0]   engine_tag;
  logic [NUM_LOCATORS-1:0][33:0]  engine_result;

  for (genvar i = 0; i < NUM_LOCATORS; i++) begin : g_engine
    frla_rs_locator u_locator (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .start_valid     (engine_start[i]),
      .start_ready     (engine_ready[i]),
      .start_tag       (dispatch_tag),
      .start_syndromes (dispatch_syndromes),
      .result_valid    (engine_done[i]),
      .result_ready    (engine_taken[i]),
      .result_tag      (engine_tag[i]),
      .result_data     (engine_result[i])
    );
  end

  // Result return, lowest engine first within a lane
  logic [3:0]                   lane_return;
  logic [3:0][NUM_LOCATORS-1:0] lane_choice;

  always_comb begin
    lane_choice  = '0;
    engine_taken = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int engine = NUM_LOCATORS - 1; engine >= 0; engine--) begin
        if (engine_done[engine] && engine_tag[engine][4:3] == lane[1:0]) begin
          lane_choice[lane] = '0;
          lane_choice[lane][engine] = 1'b1;
        end
      end
      lane_return[lane] = (lane_choice[lane] != '0);
      engine_taken = engine_taken | lane_choice[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    logic        return_clock;
    logic [2:0]  chosen_slot;
    logic [33:0] chosen_data;
    logic [2:0]  return_slot;
    logic [33:0] return_data;

    always_comb begin
      chosen_slot = 3'd0;
      chosen_data = 34'd0;
      for (int engine = 0; engine < NUM_LOCATORS; engine++) begin
        if (lane_choice[lane][engine]) begin
          chosen_slot = chosen_slot | engine_tag[engine][2:0];
          chosen_data = chosen_data | engine_result[engine];
        end
      end
    end

    frla_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (lane_return[lane] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (return_clock)
    );

    always_ff @(posedge return_clock) begin
      return_slot <= chosen_slot;
      return_data <= chosen_data;
    end

    assign res_slot[lane] = return_slot;
    assign res_data[lane] = return_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid[lane] <= 1'b0;
      end else begin
        res_valid[lane] <= lane_return[lane];
      end
    end
  end

endmodule
