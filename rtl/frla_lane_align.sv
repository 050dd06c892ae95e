// Lane aligner. Once every active lane is locked we arm the lanes to capture
// their next SSB; the first capture opens a 198-character window counted on
// that lane's written characters. If every active lane captures inside the
// window all lanes start reading together, otherwise arm drops for a cycle and
// the search starts again. Any loss while aligned sends one break and one count.
module frla_lane_align (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           enable,
  input  logic           three_lanes,
  input  logic [3:0]     lane_locked,
  input  logic [3:0][1:0] lane_chars_written,
  input  logic [3:0]     lane_captured,
  input  logic [3:0]     lane_overrun,
  output logic [3:0]     arm,
  output logic           read_start,
  output logic           aligned,
  output logic           break_out,
  output logic           align_loss,
  output logic           overrun_event
);

  localparam int WINDOW_CHARS = 198;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    WINDOW,
    ALIGNED
  } state_t;

  state_t     state;
  logic       three_lanes_reg;
  logic [1:0] first_lane;
  logic [7:0] window_count;

  logic [3:0] active;
  logic       all_locked;
  logic       lanes_changed;
  logic [3:0] capture;
  logic       any_capture;
  logic       all_captured;
  logic [1:0] capture_lane;
  logic       locked_lost;
  logic       overrun_seen;
  logic       loss;

  // Active lanes and capture status
  assign active        = three_lanes ? 4'b0111 : 4'b1111;
  assign all_locked    = (lane_locked & active) == active;
  assign lanes_changed = three_lanes != three_lanes_reg;
  assign capture       = lane_captured & active;
  assign any_capture   = capture != 4'b0000;
  assign all_captured  = capture == active;

  // Lowest lane among those capturing in the same cycle
  always_comb begin
    capture_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (capture[lane]) begin
        capture_lane = 2'(lane);
      end
    end
  end

  // Loss causes while aligned
  assign locked_lost  = !all_locked;
  assign overrun_seen = (lane_overrun & active) != 4'b0000;
  assign loss         = locked_lost | overrun_seen | !enable | lanes_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      three_lanes_reg <= 1'b0;
      first_lane      <= 2'd0;
      window_count    <= 8'd0;
      arm             <= 4'b0000;
      read_start      <= 1'b0;
      aligned         <= 1'b0;
      break_out       <= 1'b0;
      align_loss      <= 1'b0;
      overrun_event   <= 1'b0;
    end else begin
      three_lanes_reg <= three_lanes;
      read_start      <= 1'b0;
      break_out       <= 1'b0;
      align_loss      <= 1'b0;
      overrun_event   <= 1'b0;

      case (state)
        IDLE: begin
          if (enable && all_locked && !lanes_changed) begin
            state <= ARMED;
            arm   <= active;
          end
        end

        ARMED: begin
          if (!enable || !all_locked || lanes_changed) begin
            state <= IDLE;
            arm   <= 4'b0000;
          end else if (all_captured) begin
            state      <= ALIGNED;
            arm        <= 4'b0000;
            read_start <= 1'b1;
            aligned    <= 1'b1;
          end else if (any_capture) begin
            state        <= WINDOW;
            first_lane   <= capture_lane;
            window_count <= 8'(lane_chars_written[capture_lane]);
          end
        end

        WINDOW: begin
          if (!enable || !all_locked || lanes_changed) begin
            state <= IDLE;
            arm   <= 4'b0000;
          end else if (all_captured) begin
            state      <= ALIGNED;
            arm        <= 4'b0000;
            read_start <= 1'b1;
            aligned    <= 1'b1;
          end else if (window_count >= 8'(WINDOW_CHARS)) begin
            state <= IDLE;
            arm   <= 4'b0000;
          end else begin
            window_count <= window_count + 8'(lane_chars_written[first_lane]);
          end
        end

        default: begin
          if (loss) begin
            state         <= IDLE;
            aligned       <= 1'b0;
            break_out     <= 1'b1;
            align_loss    <= 1'b1;
            overrun_event <= overrun_seen;
          end
        end
      endcase
    end
  end

endmodule
