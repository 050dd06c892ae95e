// Lane merge crossbar. We pop one character from every active lane at once, drop GAP
// and FILL and pack the rest in lane order into words of up to eight characters.
// Cycle one only registers the characters with keep bits and prefix offsets, since its
// inputs cross the die from the deskew buffers. Cycle two appends them to the
// accumulator and emits a word once eight are held, or a partial word after two idle cycles.
module frla_merge
  import frla_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             three_lanes,
  input  logic             aligned,
  input  logic             break_in,
  input  logic [3:0]       in_valid,
  input  logic [3:0][17:0] in_chars,
  output logic             pop,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [7:0]       out_ctrl,
  output logic [7:0]       out_err,
  output logic [3:0]       out_count,
  output logic             out_break
);

  // Pop when every active lane has a character
  logic [3:0] lane_active;

  assign lane_active = {~three_lanes, 3'b111};
  assign pop = aligned & (&(in_valid | ~lane_active));

  // Classify and count
  logic [3:0]      keep;
  logic [3:0][1:0] offset;
  logic [2:0]      keep_count;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      keep[lane] = pop & ~break_in & lane_active[lane] &
                   ~(in_chars[lane][16] &
                     ((in_chars[lane][15:0] == CODE_GAP) || (in_chars[lane][15:0] == CODE_FILL)));
    end
    offset[0] = 2'd0;
    offset[1] = {1'b0, keep[0]};
    offset[2] = offset[1] + {1'b0, keep[1]};
    offset[3] = offset[2] + {1'b0, keep[2]};
    keep_count = {1'b0, offset[3]} + {2'b00, keep[3]};
  end

  // Stage one
  logic [3:0]       stage_keep;
  logic [2:0]       stage_count;
  logic             stage_break;
  logic [3:0][17:0] stage_chars;
  logic [3:0][1:0]  stage_offset;
  logic             stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_keep  <= '0;
      stage_count <= '0;
      stage_break <= 1'b0;
    end else begin
      stage_keep  <= keep;
      stage_count <= keep_count;
      stage_break <= break_in;
    end
  end

  frla_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_chars  <= in_chars;
    stage_offset <= offset;
  end

  // Accumulator followed by the new characters
  logic [6:0][17:0]  acc_chars;
  logic [2:0]        acc_count;
  logic [3:0]        total;
  logic [10:0][17:0] combined;
  logic [3:0]        lane_slot [4];

  always_comb begin
    total = {1'b0, acc_count} + {1'b0, stage_count};
    for (int lane = 0; lane < 4; lane++) begin
      lane_slot[lane] = {1'b0, acc_count} + {2'b00, stage_offset[lane]};
    end
    for (int slot = 0; slot < 11; slot++) begin
      combined[slot] = '0;
      if (slot < 7 && slot < acc_count) begin
        combined[slot] = acc_chars[slot];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_keep[lane] && lane_slot[lane] == 4'(slot)) begin
          combined[slot] = combined[slot] | stage_chars[lane];
        end
      end
    end
  end

  // Emit a full word, or a partial one after two idle cycles
  logic idle;
  logic emit_full;
  logic flush;
  logic emit;

  assign emit_full = ~stage_break & (total >= 4'd8);
  assign flush     = ~stage_break & idle & (stage_count == 3'd0) & (acc_count != 3'd0);
  assign emit      = emit_full | flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle      <= 1'b0;
      acc_count <= '0;
      out_valid <= 1'b0;
      out_break <= 1'b0;
    end else begin
      idle      <= (stage_count == 3'd0);
      out_valid <= emit;
      out_break <= stage_break;
      if (stage_break || flush) begin
        acc_count <= '0;
      end else if (emit_full) begin
        acc_count <= 3'(total - 4'd8);
      end else begin
        acc_count <= total[2:0];
      end
    end
  end

  // Accumulator and output word
  logic acc_clk;
  logic out_clk;

  frla_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      ((stage_count != 3'd0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      acc_chars[slot] <= emit_full ? combined[slot + 8] : combined[slot];
    end
    for (int slot = 3; slot < 7; slot++) begin
      acc_chars[slot] <= combined[slot];
    end
  end

  frla_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_count <= emit_full ? 4'd8 : {1'b0, acc_count};
    for (int slot = 0; slot < 8; slot++) begin
      out_data[16*slot +: 16] <= combined[slot][15:0];
      out_ctrl[slot]          <= combined[slot][16];
      out_err[slot]           <= combined[slot][17];
    end
  end

endmodule
