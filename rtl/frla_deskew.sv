// Deskew and FEC buffer of one lane. The write side finds the super-block
// lock, writes every character of a locked lane into the 256 x 34 buffer, two
// to an entry, and ends each code word with its syndromes, either completing
// its result slot at once or asking the locator pool. The read side starts at
// the captured SSB and fills a four-entry prefetch FIFO in the cycles without a
// write, dropping SSB and check characters on the way in. A character leaves
// the FIFO only when its code word's result is in, and is corrected and
// classified ahead of the output register.
module frla_deskew
  import frla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        fec_enable,
  input  logic [2:0]  rate,

  input  logic        in_valid,
  input  logic [33:0] in_chars,
  input  logic [1:0]  in_violation,

  output logic        locked,
  output logic [1:0]  chars_written,
  output logic        captured,
  output logic        overrun,
  output logic        timeout,
  output logic [1:0]  violations,
  output logic        corrected,
  output logic        uncorrectable,

  input  logic        arm,
  input  logic        read_start,
  input  logic        read_enable,

  output logic        fec_req_valid,
  input  logic        fec_req_ready,
  output logic [2:0]  fec_req_slot,
  output logic [31:0] fec_req_syndromes,
  input  logic        fec_res_valid,
  input  logic [2:0]  fec_res_slot,
  input  logic [33:0] fec_res_data,

  output logic        out_valid,
  output logic [17:0] out_char,
  input  logic        pop
);

  // Position of a character: index in its code word, code word, super block bit 0
  typedef struct packed {
    logic [6:0] index;
    logic [1:0] word;
    logic       block;
  } position_t;

  function automatic position_t next_position(input position_t current);
    next_position = current;
    if (current.index == 7'(CW_CHARS - 1)) begin
      next_position.index = 7'd0;
      next_position.word  = current.word + 2'd1;
      if (current.word == 2'd3) begin
        next_position.block = !current.block;
      end
    end else begin
      next_position.index = current.index + 7'd1;
    end
  endfunction

  logic [1:0][16:0] in_char;

  assign in_char = in_chars;

  // Lock search and position

  logic        locked_state;
  logic        searching;
  logic [8:0]  search_count;
  position_t   position;
  logic [1:0]  missing;
  logic [12:0] timer;
  logic [12:0] timeout_limit;
  logic        timer_expired;

  logic        next_locked;
  logic        next_searching;
  logic [8:0]  next_count;
  position_t   next_place;
  logic [1:0]  next_missing;
  logic        block_start;
  logic [1:0]  write_char;
  position_t   char_place [2];
  logic        is_ssb;

  // The timer restarts at every super-block start, SSB or not. Restarting it
  // only on a good SSB would unlock on time after one corrupted SSB, ahead of
  // the four-missing rule.
  assign timer_expired = locked_state && (timer == timeout_limit);

  always_comb begin
    next_locked    = locked_state;
    next_searching = searching;
    next_count     = search_count;
    next_place     = position;
    next_missing   = missing;
    block_start    = 1'b0;
    write_char     = 2'd0;
    is_ssb         = 1'b0;
    for (int c = 0; c < 2; c++) begin
      char_place[c] = next_place;
      is_ssb        = in_char[c][16] && (in_char[c][15:0] == CODE_SSB);
      if (in_valid && !timer_expired) begin
        if (next_locked) begin
          // Expected SSB
          if (next_place.index == 7'd0 && next_place.word == 2'd0) begin
            block_start = 1'b1;
            if (is_ssb) begin
              next_missing = 2'd0;
            end else if (next_missing == 2'd3) begin
              next_missing = 2'd0;
              next_locked  = 1'b0;
            end else begin
              next_missing = next_missing + 2'd1;
            end
          end
          if (next_locked) begin
            write_char[c] = 1'b1;
            next_place    = next_position(next_place);
          end
        end else if (next_searching) begin
          // The candidate is confirmed by an SSB exactly one super block later
          if (next_count == 9'(SB_CHARS - 1)) begin
            next_searching = 1'b0;
            if (is_ssb) begin
              next_locked      = 1'b1;
              next_missing     = 2'd0;
              block_start      = 1'b1;
              next_place.index = 7'd0;
              next_place.word  = 2'd0;
              char_place[c]    = next_place;
              write_char[c]    = 1'b1;
              next_place       = next_position(next_place);
            end
          end else begin
            next_count = next_count + 9'd1;
          end
        end else if (is_ssb) begin
          next_searching = 1'b1;
          next_count     = 9'd0;
        end
      end
    end
    if (timer_expired) begin
      next_locked    = 1'b0;
      next_searching = 1'b0;
      next_missing   = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_state  <= 1'b0;
      searching     <= 1'b0;
      search_count  <= 9'd0;
      position      <= '0;
      missing       <= 2'd0;
      timer         <= 13'd0;
      timeout_limit <= 13'd0;
      timeout       <= 1'b0;
      violations    <= 2'd0;
    end else begin
      locked_state  <= next_locked;
      searching     <= next_searching;
      search_count  <= next_count;
      position      <= next_place;
      missing       <= next_missing;
      timeout_limit <= timeout_cycles(rate);
      timeout       <= timer_expired;
      violations    <= {1'b0, in_valid && in_violation[0]} + {1'b0, in_valid && in_violation[1]};
      if (!next_locked || block_start) begin
        timer <= 13'd0;
      end else begin
        timer <= timer + 13'd1;
      end
    end
  end

  assign locked = locked_state;

  // Write stage registers

  logic [1:0]       stage_write;
  logic [1:0][16:0] stage_char;
  logic [1:0]       stage_violation;
  logic [1:0]       stage_first;
  logic [1:0]       stage_last;
  logic [1:0]       stage_block_start;
  logic [1:0][2:0]  stage_slot;
  logic             stage_clock;

  frla_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_char <= in_char;
    for (int c = 0; c < 2; c++) begin
      stage_violation[c]   <= in_violation[c];
      stage_first[c]       <= (char_place[c].index == 7'd0);
      stage_last[c]        <= (char_place[c].index == 7'(CW_CHARS - 1));
      stage_block_start[c] <= (char_place[c].index == 7'd0) && (char_place[c].word == 2'd0);
      stage_slot[c]        <= {char_place[c].block, char_place[c].word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 2'd0;
    end else begin
      stage_write <= write_char;
    end
  end

  // Syndromes and violations per code word

  logic        syndrome_valid;
  logic [31:0] syndrome_value;
  logic [1:0][15:0] stage_value;

  assign stage_value[0] = stage_char[0][15:0];
  assign stage_value[1] = stage_char[1][15:0];

  frla_rs_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (stage_write),
    .in_values     (stage_value),
    .in_first      (stage_first),
    .in_last       (stage_last),
    .out_valid     (syndrome_valid),
    .out_syndromes (syndrome_value)
  );

  // Saturates at 5, one more than a code word may have
  logic [2:0] word_violations;
  logic [2:0] next_violations;
  logic [2:0] end_violations;
  logic [2:0] end_slot;
  logic       word_end;

  always_comb begin
    next_violations = word_violations;
    end_violations  = word_violations;
    end_slot        = stage_slot[0];
    word_end        = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (stage_write[c]) begin
        if (stage_first[c]) begin
          next_violations = 3'd0;
        end
        if (stage_violation[c] && next_violations != 3'd5) begin
          next_violations = next_violations + 3'd1;
        end
        if (stage_last[c]) begin
          end_violations = next_violations;
          end_slot       = stage_slot[c];
          word_end       = 1'b1;
        end
      end
    end
  end

  logic [2:0] done_violations;
  logic [2:0] done_slot;

  always_ff @(posedge clk) begin
    if (stage_write != 2'd0) begin
      word_violations <= next_violations;
    end
    if (word_end) begin
      done_violations <= end_violations;
      done_slot       <= end_slot;
    end
  end

  // Buffer write: two characters an entry, SSBs always in the low half

  logic        pending_valid;
  logic [16:0] pending_char;
  logic [7:0]  write_pointer;
  logic        write_now;
  logic [33:0] write_data;
  logic        ssb_entry_next;
  logic        reading;
  logic [7:0]  read_pointer;

  assign write_now  = stage_write[0] && (pending_valid || stage_write[1]);
  assign write_data = pending_valid ? {stage_char[0], pending_char} : {stage_char[1], stage_char[0]};

  // An SSB in the later character starts the entry after the one written now
  assign ssb_entry_next = stage_write[1] && stage_block_start[1] && pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      write_pointer <= 8'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (!locked_state) begin
        pending_valid <= 1'b0;
      end else if (write_now) begin
        pending_valid <= pending_valid && stage_write[1];
      end else if (stage_write != 2'd0) begin
        pending_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && pending_valid) begin
      pending_char <= stage_char[1];
    end else if (!write_now && stage_write != 2'd0) begin
      pending_char <= stage_write[0] ? stage_char[0] : stage_char[1];
    end
  end

  // Write events and capture
  logic       ssb_in_stage;
  logic       capture_held;
  logic [7:0] capture_entry;
  logic       capture_block;

  assign ssb_in_stage = |(stage_write & stage_block_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chars_written <= 2'd0;
      captured      <= 1'b0;
      capture_held  <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      chars_written <= {1'b0, stage_write[0]} + {1'b0, stage_write[1]};
      overrun       <= write_now && reading && (write_pointer + 8'd1 == read_pointer);
      if (!arm) begin
        captured <= 1'b0;
      end else if (!captured && ssb_in_stage) begin
        captured     <= 1'b1;
        capture_held <= 1'b1;
      end else if (!captured) begin
        capture_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm && !captured && ssb_in_stage) begin
      capture_entry <= ssb_entry_next ? write_pointer + 8'd1 : write_pointer;
      capture_block <= stage_slot[stage_block_start[1] && stage_write[1]][2];
    end
  end

  // Code word outcome

  logic       local_valid;
  logic [2:0] local_slot;
  logic       local_failed;
  logic       request_load;
  logic       request_free;
  logic       syndromes_zero;
  logic       decide_local;
  logic       decide_failed;

  assign syndromes_zero = (syndrome_value == 32'd0);
  assign request_free   = !fec_req_valid || fec_req_ready;

  // With the request register still full the code word is given up as
  // uncorrectable, so no slot waits for a request that was never sent.
  always_comb begin
    decide_local  = 1'b1;
    decide_failed = 1'b0;
    request_load  = 1'b0;
    if (fec_enable) begin
      if (done_violations > 3'(MAX_VIOLATIONS)) begin
        decide_failed = 1'b1;
      end else if (!syndromes_zero) begin
        if (request_free) begin
          decide_local = 1'b0;
          request_load = 1'b1;
        end else begin
          decide_failed = 1'b1;
        end
      end
    end
  end

  logic request_clock;

  frla_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((syndrome_valid && request_load) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    fec_req_slot      <= done_slot;
    fec_req_syndromes <= syndrome_value;
  end

  // Result table

  logic [7:0]       slot_done;
  logic [7:0]       slot_pending;
  logic [7:0][33:0] slot_result;
  logic             result_accept;
  logic             local_write;
  logic [7:0]       writer_clear;
  logic [7:0]       reader_free;
  logic [7:0]       slot_write;

  assign result_accept = fec_res_valid && slot_pending[fec_res_slot];
  assign local_write   = local_valid && !fec_res_valid;

  always_comb begin
    writer_clear = 8'd0;
    slot_write   = 8'd0;
    for (int c = 0; c < 2; c++) begin
      if (stage_write[c] && stage_first[c]) begin
        writer_clear[stage_slot[c]] = 1'b1;
      end
    end
    if (result_accept) begin
      slot_write[fec_res_slot] = 1'b1;
    end
    if (local_write) begin
      slot_write[local_slot] = 1'b1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clock;
    logic [33:0] slot_data;

    frla_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[slot] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= result_accept ? fec_res_data : {local_failed ? FEC_FAILED : FEC_CLEAN, 32'd0};
    end

    assign slot_result[slot] = slot_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[slot]    <= 1'b0;
        slot_pending[slot] <= 1'b0;
      end else if (writer_clear[slot]) begin
        slot_done[slot]    <= 1'b0;
        slot_pending[slot] <= 1'b0;
      end else begin
        if (slot_write[slot]) begin
          slot_done[slot] <= 1'b1;
        end else if (reader_free[slot]) begin
          slot_done[slot] <= 1'b0;
        end
        if (syndrome_valid && request_load && done_slot == slot[2:0]) begin
          slot_pending[slot] <= 1'b1;
        end else if (result_accept && fec_res_slot == slot[2:0]) begin
          slot_pending[slot] <= 1'b0;
        end
      end
    end
  end

  // Requests, local completions and outcome pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_req_valid <= 1'b0;
      local_valid   <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      if (syndrome_valid && request_load) begin
        fec_req_valid <= 1'b1;
      end else if (fec_req_ready) begin
        fec_req_valid <= 1'b0;
      end
      if (syndrome_valid && decide_local) begin
        local_valid <= 1'b1;
      end else if (local_write) begin
        local_valid <= 1'b0;
      end
      corrected     <= result_accept && (fec_res_data[33:32] == FEC_ONE || fec_res_data[33:32] == FEC_TWO);
      uncorrectable <= (result_accept && fec_res_data[33:32] == FEC_FAILED) || (local_write && local_failed);
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid && decide_local) begin
      local_slot   <= done_slot;
      local_failed <= decide_failed;
    end
  end

  // Buffer read into the prefetch FIFO, held as eight characters

  logic        flush;
  logic        read_go;
  logic        read_inflight;
  logic [33:0] read_data;
  logic [3:0]  fifo_count;
  position_t   arrival;

  assign flush   = !read_enable || read_start;
  assign read_go = reading && !flush && !write_now && (read_pointer != write_pointer)
                   && ({1'b0, fifo_count} + {2'd0, read_inflight, 1'b0} + 5'd2 <= 5'd8);

  frla_sram_256x34 u_buffer (
    .clk   (clk),
    .ce    (write_now || read_go),
    .we    (write_now),
    .addr  (write_now ? write_pointer : read_pointer),
    .wdata (write_data),
    .rdata (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      read_inflight <= 1'b0;
      read_pointer  <= 8'd0;
      arrival       <= '0;
    end else begin
      read_inflight <= read_go;
      if (!read_enable) begin
        reading <= 1'b0;
      end else if (read_start) begin
        reading <= capture_held;
      end
      if (read_start) begin
        read_pointer  <= capture_entry;
        arrival.index <= 7'd0;
        arrival.word  <= 2'd0;
        arrival.block <= capture_block;
      end else begin
        if (read_go) begin
          read_pointer <= read_pointer + 8'd1;
        end
        if (read_inflight) begin
          arrival <= next_position(next_position(arrival));
        end
      end
    end
  end

  // SSB and check characters are dropped as they enter the FIFO
  typedef struct packed {
    logic [16:0] value;
    logic [6:0]  index;
    logic [2:0]  slot;
  } fifo_char_t;

  position_t        arrival_place [2];
  logic [1:0]       arrival_keep;
  fifo_char_t [1:0] arrival_char;
  fifo_char_t       insert0;
  fifo_char_t       insert1;
  logic [1:0]       insert_count;

  assign arrival_place[0] = arrival;
  assign arrival_place[1] = next_position(arrival);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      arrival_keep[c] = read_inflight && !flush
                        && (arrival_place[c].index < 7'(CW_CHARS - CW_CHECK_CHARS))
                        && !(arrival_place[c].index == 7'd0 && arrival_place[c].word == 2'd0);
      arrival_char[c].value = read_data[17 * c +: 17];
      arrival_char[c].index = arrival_place[c].index;
      arrival_char[c].slot  = {arrival_place[c].block, arrival_place[c].word};
    end
    insert0      = arrival_keep[0] ? arrival_char[0] : arrival_char[1];
    insert1      = arrival_char[1];
    insert_count = {1'b0, arrival_keep[0]} + {1'b0, arrival_keep[1]};
  end

  // Shift-register FIFO with its head in entry 0
  fifo_char_t [7:0] fifo;
  logic             fifo_take;
  logic [3:0]       fifo_kept;

  assign fifo_kept = fifo_count - {3'd0, fifo_take};

  // Both outcomes of a take are built from the count alone. The take waits for the
  // merge's pop, which comes from every lane across the die, so it only selects.
  fifo_char_t [7:0] fifo_stay;
  fifo_char_t [7:0] fifo_shift;
  logic [3:0]       fifo_last;

  assign fifo_last = fifo_count - 4'd1;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      fifo_stay[l] = fifo[l];
      if (insert_count != 2'd0 && fifo_count == 4'(l)) begin
        fifo_stay[l] = insert0;
      end else if (insert_count == 2'd2 && fifo_count + 4'd1 == 4'(l)) begin
        fifo_stay[l] = insert1;
      end

      fifo_shift[l] = (l < 7) ? fifo[(l + 1) % 8] : fifo[l];
      if (insert_count != 2'd0 && fifo_last == 4'(l)) begin
        fifo_shift[l] = insert0;
      end else if (insert_count == 2'd2 && fifo_count == 4'(l)) begin
        fifo_shift[l] = insert1;
      end
    end
  end

  // Synthesis gates each entry on its own load, straight from the clock, so
  // there is no gate for the FIFO as a whole in front of those.
  always_ff @(posedge clk) begin
    if (read_inflight || fifo_count != 4'd0 || !rst_n) begin
      fifo <= fifo_take ? fifo_shift : fifo_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 4'd0;
    end else if (flush) begin
      fifo_count <= 4'd0;
    end else begin
      fifo_count <= fifo_kept + {2'd0, insert_count};
    end
  end

  // Correction stage and output register

  logic        correct_valid;
  logic [16:0] correct_char;
  logic [15:0] correct_mask;
  logic        correct_error;
  logic        output_load;
  logic        correct_move;
  logic [33:0] head_result;
  logic [15:0] head_mask;
  logic [7:0]  head_symbol;
  logic        head_corrects;
  logic [16:0] fixed_char;

  assign output_load  = !out_valid || pop;
  assign correct_move = correct_valid && output_load;
  assign fifo_take    = !flush && fifo_count != 4'd0 && slot_done[fifo[0].slot]
                        && (!correct_valid || correct_move);
  assign head_result  = slot_result[fifo[0].slot];
  assign head_symbol  = {fifo[0].index, 1'b0};
  assign head_corrects = (head_result[33:32] == FEC_ONE) || (head_result[33:32] == FEC_TWO);

  // Error values land on the symbols 2i (bits 15:8) and 2i + 1 (bits 7:0)
  always_comb begin
    head_mask = 16'd0;
    if (head_corrects) begin
      if (head_result[31:24] == head_symbol) begin
        head_mask[15:8] = head_mask[15:8] ^ head_result[23:16];
      end
      if (head_result[31:24] == (head_symbol | 8'd1)) begin
        head_mask[7:0] = head_mask[7:0] ^ head_result[23:16];
      end
      if (head_result[15:8] == head_symbol) begin
        head_mask[15:8] = head_mask[15:8] ^ head_result[7:0];
      end
      if (head_result[15:8] == (head_symbol | 8'd1)) begin
        head_mask[7:0] = head_mask[7:0] ^ head_result[7:0];
      end
    end
  end

  // The last kept character of a code word frees its slot
  always_comb begin
    reader_free = 8'd0;
    if (fifo_take && fifo[0].index == 7'(CW_CHARS - CW_CHECK_CHARS - 1)) begin
      reader_free[fifo[0].slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_take) begin
      correct_char  <= fifo[0].value;
      correct_mask  <= head_mask;
      correct_error <= (head_result[33:32] == FEC_FAILED);
    end
  end

  assign fixed_char = {correct_char[16], correct_char[15:0] ^ correct_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else if (flush) begin
      correct_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (fifo_take) begin
        correct_valid <= 1'b1;
      end else if (correct_move) begin
        correct_valid <= 1'b0;
      end
      if (output_load) begin
        out_valid <= correct_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (correct_move) begin
      out_char <= {correct_error, fixed_char[16] && is_control_code(fixed_char[15:0]), fixed_char[15:0]};
    end
  end

endmodule
