// Repacker. Merge words wait in a small FIFO and are parsed four characters a cycle,
// then each packet is checked for room at its header and its payload is written into
// the video or island buffer, with a descriptor queued at its end. A reader takes the
// descriptors in stream order and sends each packet as a header word and its payload
// words on pkt_*, so only whole packets leave.
module frla_repack
  import frla_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_ctrl,
  input  logic [7:0]   in_err,
  input  logic [3:0]   in_count,
  input  logic         in_break,
  output logic         pkt_valid,
  output logic [127:0] pkt_data,
  output logic         pkt_sop,
  output logic         pkt_eop,
  input  logic         pkt_ready,
  output logic         pkt_dropped,
  output logic         pkt_sent
);

  localparam logic [1:0] PARSE_IDLE    = 2'd0;
  localparam logic [1:0] PARSE_HEADER  = 2'd1;
  localparam logic [1:0] PARSE_PAYLOAD = 2'd2;

  // Island entries and video descriptors wait for their single-port macros in queues
  // that drain one a cycle. While a queue is not empty it writes its macro every cycle,
  // and a packet adds at most a quarter entry more than the cycles that its characters
  // take to arrive at four a cycle. A header of that kind is dropped while its queue
  // holds QUEUE_GUARD or more, so a queue never holds more than 19. Packets of 8 or more
  // characters at the link rate never come near the guard.
  localparam int PENDING_DEPTH    = 20;
  localparam int DESCRIPTOR_DEPTH = 20;
  localparam int QUEUE_GUARD      = 16;

  // Each descriptor queue macro holds two descriptors a word. A descriptor at an even
  // entry writes its whole word and clears the odd half, so a queue takes at most 127:
  // with 128 the tail's even entry can share a word with an unread head at the odd one.
  // A stored descriptor keeps only its switch, error and length bits, since every packet
  // of a kind starts where the one before it ended.
  localparam int QUEUE_ENTRIES    = 127;

  // Input FIFO

  // The merge never emits in two consecutive cycles, so a word of up to eight characters
  // arrives at most every other cycle, and the parser takes at most two cycles a word
  // and never stalls. At four characters a cycle the FIFO therefore holds at most two
  // entries, and four leave room for a short burst of back-to-back words.
  logic [3:0][148:0] fifo_entry;
  logic [1:0]        fifo_write;
  logic [1:0]        fifo_read;
  logic [2:0]        fifo_count;
  logic              fifo_push;
  logic              fifo_pop;
  logic              fifo_half;

  assign fifo_push = in_valid | in_break;

  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo
    logic         entry_clk;
    logic [148:0] data;

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      ((fifo_push & (fifo_write == entry)) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {in_break & ~in_valid, in_count, in_err, in_ctrl, in_data};
    end

    assign fifo_entry[entry] = data;
  end

  // Split the head word into groups of four characters
  logic [148:0]     head;
  logic             head_break;
  logic [3:0]       head_count;
  logic [3:0]       group_valid_next;
  logic [3:0][17:0] group_char_next;

  assign head       = fifo_entry[fifo_read];
  assign head_break = head[148];
  assign head_count = head[147:144];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      int char_index;
      char_index = fifo_half ? i + 4 : i;
      group_char_next[i] = {head[136 + char_index], head[128 + char_index], head[16*char_index +: 16]};
      group_valid_next[i] = (fifo_count != 3'd0) & ~head_break & (4'(char_index) < head_count);
    end
  end

  assign fifo_pop = (fifo_count != 3'd0) & (head_break | fifo_half | (head_count <= 4'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      fifo_half  <= 1'b0;
    end else begin
      fifo_write <= fifo_write + 2'(fifo_push);
      fifo_read  <= fifo_read + 2'(fifo_pop);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_pop) begin
        fifo_half <= 1'b0;
      end else if (fifo_count != 3'd0) begin
        fifo_half <= 1'b1;
      end
    end
  end

  // Group register
  logic [3:0]       group_valid;
  logic             group_break;
  logic [3:0][17:0] group_char;
  logic             group_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_break <= 1'b0;
    end else begin
      group_valid <= group_valid_next;
      group_break <= (fifo_count != 3'd0) & head_break;
    end
  end

  frla_clock_gate u_group_gate (
    .clk         (clk),
    .enable      ((fifo_count != 3'd0) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_char <= group_char_next;
  end

  // Parser

  // A group touches at most two packets that keep their header: slot one is the packet
  // in progress or one whose header is the first character, slot two is the last packet
  // whose header comes later in the group. Every other packet in the group dies inside
  // it and is only counted.
  logic [1:0]  parse_state;
  logic [10:0] parse_index;
  logic [10:0] parse_remaining;
  logic        parse_pkt_err;

  logic [1:0]  next_state;
  logic [10:0] next_index;
  logic [10:0] next_remaining;
  logic        next_pkt_err;

  logic        first_active;
  logic        first_header;
  logic        first_end;
  logic        first_kill;
  logic        first_err;
  logic        first_island;
  logic [10:0] first_last;
  logic [3:0]  first_mask;

  logic        second_active;
  logic        second_end;
  logic        second_err;
  logic        second_island;
  logic [10:0] second_last;
  logic [3:0]  second_mask;
  logic [2:0]  second_start;

  logic [2:0]  parse_drops;

  // End compares and next counts for every header position are formed in parallel with
  // the character loop, which then only selects among them
  logic [2:0]       valid_count;
  logic [3:0]       remaining_end;
  logic [3:0][3:0]  header_end;
  logic [3:0][10:0] header_index;
  logic [3:0][10:0] header_remaining;
  logic [3:0]       end_here;
  logic [3:0]       header_valid;

  always_comb begin
    valid_count = 3'(group_valid[0]) + 3'(group_valid[1]) + 3'(group_valid[2]) + 3'(group_valid[3]);
    for (int i = 0; i < 4; i++) begin
      remaining_end[i] = (parse_remaining == 11'(i));
    end
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 4; i++) begin
        header_end[h][i] = (i > h) && (group_char[h][10:0] == 11'(i - h - 1));
      end
      header_index[h]     = 11'(valid_count) - 11'(h + 1);
      header_remaining[h] = group_char[h][10:0] - header_index[h];
      header_valid[h]     = group_valid[h] & ~group_char[h][16] &
                            ((group_char[h][15:14] == KIND_VIDEO) ||
                             (group_char[h][15:14] == KIND_ISLAND && group_char[h][10:8] == 3'd0));
    end

    // A payload character belongs to the packet whose PKT is the last control
    // character before it, or to the incoming packet when there is none
    for (int i = 0; i < 4; i++) begin
      end_here[i] = (parse_state == PARSE_HEADER) ? header_end[0][i] : remaining_end[i];
      for (int p = 0; p + 1 < i; p++) begin
        if (group_char[p][16]) begin
          end_here[i] = header_end[p + 1][i];
        end
      end
    end
  end

  always_comb begin
    logic [1:0] mode;
    logic       owner_second;
    logic       pkt_err;
    mode          = parse_state;
    owner_second  = 1'b0;
    pkt_err       = parse_pkt_err;
    first_active  = (parse_state == PARSE_PAYLOAD) & ((|group_valid) | group_break);
    first_header  = 1'b0;
    first_end     = 1'b0;
    first_kill    = 1'b0;
    first_err     = 1'b0;
    first_island  = 1'b0;
    first_last    = '0;
    first_mask    = '0;
    second_active = 1'b0;
    second_end    = 1'b0;
    second_err    = 1'b0;
    second_island = 1'b0;
    second_last   = '0;
    second_mask   = '0;
    second_start  = '0;
    parse_drops   = '0;

    for (int i = 0; i < 4; i++) begin
      if (group_valid[i] && group_char[i][16]) begin
        // Any control character ends the packet in progress
        if (mode == PARSE_HEADER) begin
          parse_drops = parse_drops + 3'd1;
        end else if (mode == PARSE_PAYLOAD) begin
          if (owner_second) begin
            parse_drops   = parse_drops + 3'd1;
            second_active = 1'b0;
          end else if (first_header) begin
            parse_drops  = parse_drops + 3'd1;
            first_active = 1'b0;
            first_header = 1'b0;
          end else begin
            first_kill = 1'b1;
          end
        end
        if (group_char[i][15:0] == CODE_PKT) begin
          mode    = PARSE_HEADER;
          pkt_err = group_char[i][17];
        end else begin
          mode = PARSE_IDLE;
        end
      end else if (group_valid[i] && mode == PARSE_HEADER) begin
        if (!header_valid[i]) begin
          parse_drops = parse_drops + 3'd1;
          mode        = PARSE_IDLE;
        end else if (i == 0) begin
          first_active = 1'b1;
          first_header = 1'b1;
          first_island = group_char[i][14];
          first_last   = group_char[i][10:0];
          first_err    = pkt_err | group_char[i][17];
          mode         = PARSE_PAYLOAD;
        end else begin
          second_active = 1'b1;
          second_island = group_char[i][14];
          second_last   = group_char[i][10:0];
          second_err    = pkt_err | group_char[i][17];
          second_mask   = '0;
          second_start  = 3'(i + 1);
          owner_second  = 1'b1;
          mode          = PARSE_PAYLOAD;
        end
      end else if (group_valid[i] && mode == PARSE_PAYLOAD) begin
        if (owner_second) begin
          second_mask[i] = 1'b1;
          second_err     = second_err | group_char[i][17];
          if (end_here[i]) begin
            second_end = 1'b1;
            mode       = PARSE_IDLE;
          end
        end else begin
          first_mask[i] = 1'b1;
          first_err     = first_err | group_char[i][17];
          if (end_here[i]) begin
            first_end = 1'b1;
            mode      = PARSE_IDLE;
          end
        end
      end
    end

    // A break marker drops whatever is in progress
    if (group_break) begin
      if (mode == PARSE_HEADER) begin
        parse_drops = parse_drops + 3'd1;
      end else if (mode == PARSE_PAYLOAD) begin
        first_kill = 1'b1;
      end
      mode = PARSE_IDLE;
    end

  end

  // Next parser state, taken from the last control character of the group rather than
  // from the loop above, because it closes the parser's own feedback path
  always_comb begin
    logic       seen_control;
    logic       last_is_pkt;
    logic [2:0] after_control;
    logic       header_good;
    logic       ended;

    seen_control  = 1'b0;
    last_is_pkt   = 1'b0;
    after_control = 3'd0;
    next_pkt_err  = parse_pkt_err;
    for (int i = 0; i < 4; i++) begin
      if (group_valid[i] && group_char[i][16]) begin
        seen_control  = 1'b1;
        last_is_pkt   = (group_char[i][15:0] == CODE_PKT);
        after_control = 3'(i + 1);
        next_pkt_err  = group_char[i][17];
      end
    end

    // The header follows the last control character, or opens the group
    header_good = 1'b0;
    ended       = 1'b0;
    for (int h = 0; h < 4; h++) begin
      if (3'(h) == after_control) begin
        header_good = header_valid[h];
        for (int i = h + 1; i < 4; i++) begin
          ended = ended | (group_valid[i] & header_end[h][i]);
        end
      end
    end

    next_state     = parse_state;
    next_index     = parse_index;
    next_remaining = parse_remaining;
    if (group_break) begin
      next_state = PARSE_IDLE;
    end else if (seen_control && !last_is_pkt) begin
      next_state = PARSE_IDLE;
    end else if ((seen_control || parse_state == PARSE_HEADER) && (|group_valid)) begin
      if (after_control == valid_count) begin
        next_state = PARSE_HEADER;
      end else if (!header_good || ended) begin
        next_state = PARSE_IDLE;
      end else begin
        next_state     = PARSE_PAYLOAD;
        next_index     = header_index[after_control[1:0]];
        next_remaining = header_remaining[after_control[1:0]];
      end
    end else if (parse_state == PARSE_PAYLOAD && (|group_valid)) begin
      if (|(group_valid & remaining_end)) begin
        next_state = PARSE_IDLE;
      end else begin
        next_index     = parse_index + 11'(valid_count);
        next_remaining = parse_remaining - 11'(valid_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state     <= PARSE_IDLE;
      parse_index     <= '0;
      parse_remaining <= '0;
      parse_pkt_err   <= 1'b0;
    end else begin
      parse_state     <= next_state;
      parse_index     <= next_index;
      parse_remaining <= next_remaining;
      parse_pkt_err   <= next_pkt_err;
    end
  end

  // Loop register. Placement and room sizes are worked out one cycle after the parse
  // to keep the character loop alone in its cycle.
  logic             loop_valid;
  logic             loop_first_active;
  logic             loop_first_header;
  logic             loop_first_end;
  logic             loop_first_kill;
  logic             loop_second_active;
  logic             loop_second_end;
  logic [2:0]       loop_drops;
  logic             loop_first_err;
  logic             loop_first_island;
  logic [10:0]      loop_first_last;
  logic [3:0]       loop_first_mask;
  logic             loop_second_err;
  logic             loop_second_island;
  logic [10:0]      loop_second_last;
  logic [3:0]       loop_second_mask;
  logic [2:0]       loop_second_start;
  logic [2:0]       loop_index;
  logic [3:0][15:0] loop_value;
  logic             loop_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid         <= 1'b0;
      loop_first_active  <= 1'b0;
      loop_first_header  <= 1'b0;
      loop_first_end     <= 1'b0;
      loop_first_kill    <= 1'b0;
      loop_second_active <= 1'b0;
      loop_second_end    <= 1'b0;
      loop_drops         <= '0;
    end else begin
      loop_valid         <= (|group_valid) | group_break;
      loop_first_active  <= first_active;
      loop_first_header  <= first_header;
      loop_first_end     <= first_end;
      loop_first_kill    <= first_kill;
      loop_second_active <= second_active;
      loop_second_end    <= second_end;
      loop_drops         <= parse_drops;
    end
  end

  frla_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      ((|group_valid) | group_break | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_first_err     <= first_err;
    loop_first_island  <= first_island;
    loop_first_last    <= first_last;
    loop_first_mask    <= first_mask;
    loop_second_err    <= second_err;
    loop_second_island <= second_island;
    loop_second_last   <= second_last;
    loop_second_mask   <= second_mask;
    loop_second_start  <= second_start;
    loop_index         <= parse_index[2:0];
    for (int i = 0; i < 4; i++) begin
      loop_value[i] <= group_char[i][15:0];
    end
  end

  // Lane placement. Slot one continues at its running index, slot two starts at lane 0.
  logic [7:0]      video_first_now;
  logic [7:0]      video_first_later;
  logic [7:0][1:0] video_first_source;
  logic [1:0]      video_second_lane;
  logic [1:0][1:0] video_second_source;
  logic [3:0]      island_first_now;
  logic [3:0]      island_first_later;
  logic [3:0][1:0] island_first_source;
  logic            video_now_done;
  logic            video_later_done;
  logic            island_now_done;
  logic            island_later_done;
  logic [8:0]      first_units;
  logic [8:0]      second_units;
  logic [9:0]      second_need;
  logic            same_kind_header;

  always_comb begin
    logic [2:0] video_base;
    logic [1:0] island_base;
    logic [1:0] first_start;
    logic [3:0] video_position;
    logic [2:0] island_position;
    logic [1:0] offset;

    video_base  = loop_first_header ? 3'd0 : loop_index[2:0];
    island_base = loop_first_header ? 2'd0 : loop_index[1:0];
    first_start = loop_first_header ? 2'd1 : 2'd0;

    video_first_now     = '0;
    video_first_later   = '0;
    video_first_source  = '0;
    island_first_now    = '0;
    island_first_later  = '0;
    island_first_source = '0;
    video_now_done      = 1'b0;
    island_now_done     = 1'b0;
    for (int i = 0; i < 4; i++) begin
      offset          = 2'(i) - first_start;
      video_position  = {1'b0, video_base} + {2'b00, offset};
      island_position = {1'b0, island_base} + {1'b0, offset};
      if (loop_first_mask[i]) begin
        video_first_source[video_position[2:0]]   = 2'(i);
        island_first_source[island_position[1:0]] = 2'(i);
        if (video_position[3]) begin
          video_first_later[video_position[2:0]] = 1'b1;
        end else begin
          video_first_now[video_position[2:0]] = 1'b1;
        end
        if (island_position[2]) begin
          island_first_later[island_position[1:0]] = 1'b1;
        end else begin
          island_first_now[island_position[1:0]] = 1'b1;
        end
      end
    end
    video_now_done    = video_first_now[7] | (loop_first_end & ~(|video_first_later));
    video_later_done  = loop_first_end & (|video_first_later);
    island_now_done   = island_first_now[3] | (loop_first_end & ~(|island_first_later));
    island_later_done = loop_first_end & (|island_first_later);

    // Slot two holds at most two payload characters
    video_second_lane   = '0;
    video_second_source = '0;
    for (int lane = 0; lane < 2; lane++) begin
      video_second_source[lane] = 2'(loop_second_start + 3'(lane));
      video_second_lane[lane]   = (loop_second_start + 3'(lane) < 3'd4) &&
                                  loop_second_mask[video_second_source[lane]];
    end

    // Room needed, in video words or island entries
    first_units      = (loop_first_island ? {3'd0, loop_first_last[7:2]} : {1'b0, loop_first_last[10:3]}) + 9'd1;
    second_units     = (loop_second_island ? {3'd0, loop_second_last[7:2]} : {1'b0, loop_second_last[10:3]}) + 9'd1;
    same_kind_header = loop_first_header & (loop_first_island == loop_second_island);
    second_need      = {1'b0, second_units} + (same_kind_header ? {1'b0, first_units} : 10'd0);
  end

  // Event register
  logic             event_first_active;
  logic             event_first_header;
  logic             event_first_end;
  logic             event_first_kill;
  logic             event_second_active;
  logic             event_second_end;
  logic [2:0]       event_drops;
  logic             event_first_err;
  logic             event_first_island;
  logic [10:0]      event_first_last;
  logic [8:0]       event_first_units;
  logic             event_second_err;
  logic             event_second_island;
  logic [10:0]      event_second_last;
  logic [8:0]       event_second_units;
  logic [9:0]       event_second_need;
  logic             event_same_kind;
  logic [7:0]       event_video_now;
  logic [7:0]       event_video_later;
  logic [7:0][1:0]  event_video_source;
  logic [1:0]       event_video_second;
  logic [1:0][1:0]  event_second_source;
  logic [3:0]       event_island_now;
  logic [3:0]       event_island_later;
  logic [3:0][1:0]  event_island_source;
  logic             event_video_now_done;
  logic             event_video_later_done;
  logic             event_island_now_done;
  logic             event_island_later_done;
  logic [3:0][15:0] event_value;
  logic             event_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first_active  <= 1'b0;
      event_first_header  <= 1'b0;
      event_first_end     <= 1'b0;
      event_first_kill    <= 1'b0;
      event_second_active <= 1'b0;
      event_second_end    <= 1'b0;
      event_drops         <= '0;
    end else begin
      event_first_active  <= loop_first_active;
      event_first_header  <= loop_first_header;
      event_first_end     <= loop_first_end;
      event_first_kill    <= loop_first_kill;
      event_second_active <= loop_second_active;
      event_second_end    <= loop_second_end;
      event_drops         <= loop_drops;
    end
  end

  frla_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (loop_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_first_err         <= loop_first_err;
    event_first_island      <= loop_first_island;
    event_first_last        <= loop_first_last;
    event_first_units       <= first_units;
    event_second_err        <= loop_second_err;
    event_second_island     <= loop_second_island;
    event_second_last       <= loop_second_last;
    event_second_units      <= second_units;
    event_second_need       <= second_need;
    event_same_kind         <= same_kind_header;
    event_video_now         <= video_first_now;
    event_video_later       <= video_first_later;
    event_video_source      <= video_first_source;
    event_video_second      <= video_second_lane;
    event_second_source     <= video_second_source;
    event_island_now        <= island_first_now;
    event_island_later      <= island_first_later;
    event_island_source     <= island_first_source;
    event_video_now_done    <= video_now_done;
    event_video_later_done  <= video_later_done;
    event_island_now_done   <= island_now_done;
    event_island_later_done <= island_later_done;
    event_value             <= loop_value;
  end

  // Room check and buffer writes

  // Room counters take reservations at once. The reader's releases reach them a cycle
  // late, which only delays a forwarded packet's space by that cycle. A packet cut short
  // gives its room back at once, and a header in the same group as the cut already sees
  // it, so the next packet is never dropped for room that the cut packet held.
  logic [10:0] video_room;
  logic [8:0]  island_room;
  logic [7:0]  video_queue_room;
  logic [7:0]  island_queue_room;
  logic [9:0]  video_release;
  logic [8:0]  island_release;
  logic [1:0]  video_queue_release;
  logic [1:0]  island_queue_release;
  logic [9:0]  video_next;
  logic [7:0]  island_next;
  logic        last_written_island;

  // Packet in progress
  logic        current_accepted;
  logic        current_island;
  logic [9:0]  current_start;
  logic [9:0]  current_address;
  logic [8:0]  current_units;
  logic [10:0] current_last;
  logic        current_err;

  logic [7:0][15:0] video_stage;
  logic [3:0][15:0] island_stage;

  logic [4:0] pending_count;
  logic [4:0] island_descriptor_count;
  logic [4:0] video_descriptor_count;
  logic       video_queue_write;
  logic       island_queue_write;

  // Reader releases
  logic [9:0] reader_video_release;
  logic [8:0] reader_island_release;
  logic       reader_video_pop;
  logic       reader_island_pop;

  logic        island_guard;
  logic        video_guard;
  logic [8:0]  current_units_next;
  logic [9:0]  event_second_over_current;
  logic        kill_same_kind;
  logic        first_fits;
  logic        second_fits;
  logic        first_accept;
  logic        second_accept;
  logic        first_ok;
  logic        first_is_island;
  logic        kill_release;
  logic [9:0]  first_video_address;
  logic [7:0]  first_island_address;
  logic [9:0]  second_video_address;
  logic [7:0]  second_island_address;

  // Slot two's room less that of the packet in progress, formed a cycle early, for the
  // group in which a control character cuts that packet and a new header follows
  always_comb begin
    if (event_second_active && !event_second_end) begin
      current_units_next = event_second_units;
    end else if (event_first_active && event_first_header && !event_first_end) begin
      current_units_next = event_first_units;
    end else begin
      current_units_next = current_units;
    end
  end

  always_ff @(posedge event_clk) begin
    event_second_over_current <= {1'b0, second_units} - {1'b0, current_units_next};
  end

  always_comb begin
    logic first_queue_room;
    logic second_queue_room;
    logic second_room;
    logic second_room_cut;

    kill_release   = event_first_kill & current_accepted;
    kill_same_kind = kill_release & (current_island == event_second_island);
    island_guard   = pending_count < 5'(QUEUE_GUARD);
    video_guard    = video_descriptor_count < 5'(QUEUE_GUARD);

    if (event_first_island) begin
      first_queue_room = (island_queue_room != 8'd0) & island_guard;
      first_fits       = (event_first_units <= island_room) & first_queue_room;
    end else begin
      first_queue_room = (video_queue_room != 8'd0) & video_guard;
      first_fits       = ({2'b00, event_first_units} <= video_room) & first_queue_room;
    end

    second_room_cut = event_second_over_current[9];
    if (event_second_island) begin
      second_queue_room = (event_same_kind ? (island_queue_room > 8'd1) : (island_queue_room != 8'd0)) &
                          island_guard;
      second_room       = (event_second_need <= {1'b0, island_room});
      second_room_cut   = second_room_cut | (event_second_over_current[8:0] <= island_room);
    end else begin
      second_queue_room = (event_same_kind ? (video_queue_room > 8'd1) : (video_queue_room != 8'd0)) &
                          video_guard;
      second_room       = ({1'b0, event_second_need} <= video_room);
      second_room_cut   = second_room_cut | ({2'b00, event_second_over_current[8:0]} <= video_room);
    end
    second_fits = kill_same_kind ? second_room_cut : (second_room & second_queue_room);

    first_accept  = event_first_active & event_first_header & first_fits;
    second_accept = event_second_active & second_fits;

    first_ok        = event_first_active & (event_first_header ? first_accept : current_accepted);
    first_is_island = event_first_header ? event_first_island : current_island;

    // Addresses of slot one's current word and of slot two's first word
    first_video_address  = event_first_header ? video_next : current_address;
    first_island_address = event_first_header ? island_next : current_address[7:0];

    if (first_accept && event_same_kind) begin
      second_video_address  = video_next + 10'(event_first_units);
      second_island_address = island_next + 8'(event_first_units);
    end else if (kill_release && (current_island == event_second_island)) begin
      second_video_address  = current_start;
      second_island_address = current_start[7:0];
    end else begin
      second_video_address  = video_next;
      second_island_address = island_next;
    end
  end

  // Word and entry candidates
  logic [7:0][15:0] video_now_word;
  logic [7:0][15:0] video_later_word;
  logic [7:0][15:0] video_second_word;
  logic [3:0][15:0] island_now_entry;
  logic [3:0][15:0] island_later_entry;
  logic [3:0][15:0] island_second_entry;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] value;
      value = event_value[event_video_source[lane]];
      video_now_word[lane]   = event_video_now[lane] ? value :
                               (event_first_header ? 16'd0 : video_stage[lane]);
      video_later_word[lane] = event_video_later[lane] ? value : 16'd0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] value;
      value = event_value[event_island_source[lane]];
      island_now_entry[lane]   = event_island_now[lane] ? value :
                                 (event_first_header ? 16'd0 : island_stage[lane]);
      island_later_entry[lane] = event_island_later[lane] ? value : 16'd0;
    end
    video_second_word   = '0;
    island_second_entry = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (event_video_second[lane]) begin
        video_second_word[lane]   = event_value[event_second_source[lane]];
        island_second_entry[lane] = event_value[event_second_source[lane]];
      end
    end
  end

  // Writes of this cycle. At most two words go out, and two video words are always at
  // consecutive addresses, so they never share a bank.
  logic video_now_write;
  logic video_later_write;
  logic video_second_write;
  logic island_now_write;
  logic island_later_write;
  logic island_second_write;
  logic first_push;
  logic second_push;

  assign video_now_write     = first_ok & ~first_is_island & ~event_first_kill & event_video_now_done;
  assign video_later_write   = first_ok & ~first_is_island & ~event_first_kill & event_video_later_done;
  assign video_second_write  = second_accept & ~event_second_island & event_second_end;
  assign island_now_write    = first_ok & first_is_island & ~event_first_kill & event_island_now_done;
  assign island_later_write  = first_ok & first_is_island & ~event_first_kill & event_island_later_done;
  assign island_second_write = second_accept & event_second_island & event_second_end;
  assign first_push          = first_ok & event_first_end;
  assign second_push         = second_accept & event_second_end;

  // Video write channels
  logic [1:0]         channel_valid;
  logic [1:0][9:0]    channel_address;
  logic [1:0][127:0]  channel_data;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic         load;
    logic [9:0]   address;
    logic [127:0] data;
    logic         channel_clk;

    if (channel == 0) begin : g_now
      assign load    = video_now_write | video_second_write;
      assign address = video_now_write ? first_video_address : second_video_address;
      assign data    = video_now_write ? video_now_word : video_second_word;
    end else begin : g_later
      assign load    = video_later_write | (video_now_write & video_second_write);
      assign address = video_later_write ? first_video_address + 10'd1 : second_video_address;
      assign data    = video_later_write ? video_later_word : video_second_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_valid[channel] <= 1'b0;
      end else begin
        channel_valid[channel] <= load;
      end
    end

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (channel_clk)
    );

    logic [9:0]   held_address;
    logic [127:0] held_data;

    always_ff @(posedge channel_clk) begin
      held_address <= address;
      held_data    <= data;
    end

    assign channel_address[channel] = held_address;
    assign channel_data[channel]    = held_data;
  end

  // Descriptors of the packets that end in this cycle: switch, error, start and last
  logic [22:0] descriptor_first;
  logic [22:0] descriptor_second;
  logic [17:0] island_descriptor_first;
  logic [17:0] island_descriptor_second;

  always_comb begin
    logic       first_switch;
    logic       second_switch;
    logic [9:0] first_start;
    logic [9:0] second_start_address;
    logic       first_err_all;

    first_switch  = (first_is_island != last_written_island);
    second_switch = (event_second_island != (first_push ? first_is_island : last_written_island));
    first_start   = event_first_header ? (first_is_island ? {2'b00, island_next} : video_next) : current_start;
    first_err_all = event_first_err | (~event_first_header & current_err);
    second_start_address = event_second_island ? {2'b00, second_island_address} : second_video_address;

    descriptor_first  = {first_switch, first_err_all, first_start,
                         event_first_header ? event_first_last : current_last};
    descriptor_second = {second_switch, event_second_err, second_start_address, event_second_last};

    // An island starts below entry 256 and is at most 256 characters long
    island_descriptor_first  = {descriptor_first[22:21], descriptor_first[18:11], descriptor_first[7:0]};
    island_descriptor_second = {descriptor_second[22:21], descriptor_second[18:11], descriptor_second[7:0]};
  end

  // Ring pointer advanced by up to two entries
  function automatic logic [4:0] advance(logic [4:0] pointer, logic [1:0] count, logic [5:0] depth);
    logic [5:0] sum;
    sum = {1'b0, pointer} + {4'd0, count};
    return (sum >= depth) ? 5'(sum - depth) : sum[4:0];
  endfunction

  // Island entries wait in a queue, because the island buffer has one port. An entry
  // holds the descriptor flag, the island descriptor, the entry address and four
  // characters, and the descriptor is written to the island queue with its last entry.
  logic [PENDING_DEPTH-1:0][90:0] pending_entry;
  logic [4:0]  pending_write;
  logic [4:0]  pending_write_next;
  logic [4:0]  pending_read;
  logic        pending_push_first;
  logic        pending_push_second;
  logic [90:0] pending_first;
  logic [90:0] pending_second;
  logic        pending_pop;
  logic [90:0] pending_head;

  // The entries are steered before the room check is known, and slot two's entry moves
  // to the second port when slot one would also write, so that no data mux waits on it
  logic island_now_candidate;
  logic island_later_candidate;

  assign island_now_candidate   = event_first_active & first_is_island & ~event_first_kill & event_island_now_done;
  assign island_later_candidate = event_first_active & first_is_island & ~event_first_kill & event_island_later_done;
  assign pending_push_first     = island_now_write | (island_second_write & ~island_now_candidate);
  assign pending_push_second    = island_later_write | (island_second_write & island_now_candidate);
  assign pending_first          = island_now_candidate ?
                                  {event_first_end & ~event_island_later_done, island_descriptor_first,
                                   first_island_address, island_now_entry} :
                                  {1'b1, island_descriptor_second, second_island_address, island_second_entry};
  assign pending_second         = island_later_candidate ?
                                  {1'b1, island_descriptor_first, first_island_address + 8'd1,
                                   island_later_entry} :
                                  {1'b1, island_descriptor_second, second_island_address, island_second_entry};
  assign pending_write_next     = advance(pending_write, 2'd1, 6'(PENDING_DEPTH));
  assign pending_head           = pending_entry[pending_read];
  assign pending_pop            = (pending_count != 5'd0);

  // Two pushes land on neighbouring entries, which have opposite parity because the depth
  // is even, so the even and the odd entries each share one data mux
  logic [90:0]      pending_at_write;
  logic [1:0][90:0] pending_parity_data;

  assign pending_at_write       = pending_push_first ? pending_first : pending_second;
  assign pending_parity_data[0] = pending_write[0] ? pending_second : pending_at_write;
  assign pending_parity_data[1] = pending_write[0] ? pending_at_write : pending_second;

  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_pending
    logic load_first;
    logic load_second;
    logic entry_clk;

    assign load_first  = pending_push_first & (pending_write == 5'(entry));
    assign load_second = pending_push_second &
                         (pending_push_first ? (pending_write_next == 5'(entry)) :
                                               (pending_write == 5'(entry)));

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first | load_second | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [90:0] data;

    always_ff @(posedge entry_clk) begin
      data <= pending_parity_data[entry % 2];
    end

    assign pending_entry[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write           <= '0;
      pending_read            <= '0;
      pending_count           <= '0;
      island_descriptor_count <= '0;
    end else begin
      pending_write           <= advance(pending_write, 2'(pending_push_first) + 2'(pending_push_second),
                                         6'(PENDING_DEPTH));
      pending_read            <= advance(pending_read, 2'(pending_pop), 6'(PENDING_DEPTH));
      pending_count           <= pending_count + 5'(pending_push_first) + 5'(pending_push_second) -
                                 5'(pending_pop);
      island_descriptor_count <= island_descriptor_count + 5'(first_push & first_is_island) +
                                 5'(second_push & event_second_island) - 5'(island_queue_write);
    end
  end

  // Video descriptors wait in a queue too, since two packets can end in one group
  logic [DESCRIPTOR_DEPTH-1:0][22:0] video_descriptor_entry;
  logic [4:0]  video_descriptor_write;
  logic [4:0]  video_descriptor_write_next;
  logic [4:0]  video_descriptor_read;
  logic        video_descriptor_push_first;
  logic        video_descriptor_push_second;
  logic        video_descriptor_pop;
  logic [22:0] video_descriptor_head;

  assign video_descriptor_push_first  = first_push & ~first_is_island;
  assign video_descriptor_push_second = second_push & ~event_second_island;
  assign video_descriptor_write_next  = advance(video_descriptor_write, 2'd1, 6'(DESCRIPTOR_DEPTH));
  assign video_descriptor_head        = video_descriptor_entry[video_descriptor_read];
  assign video_descriptor_pop         = (video_descriptor_count != 5'd0);

  // Even and odd entries share a data mux, as in the island queue
  logic [22:0]      video_descriptor_at_write;
  logic [1:0][22:0] video_descriptor_parity_data;

  assign video_descriptor_at_write       = video_descriptor_push_first ? descriptor_first : descriptor_second;
  assign video_descriptor_parity_data[0] = video_descriptor_write[0] ? descriptor_second :
                                                                       video_descriptor_at_write;
  assign video_descriptor_parity_data[1] = video_descriptor_write[0] ? video_descriptor_at_write :
                                                                       descriptor_second;

  for (genvar entry = 0; entry < DESCRIPTOR_DEPTH; entry++) begin : g_video_descriptor
    logic load_first;
    logic load_second;
    logic entry_clk;

    assign load_first  = video_descriptor_push_first & (video_descriptor_write == 5'(entry));
    assign load_second = video_descriptor_push_second &
                         (video_descriptor_push_first ? (video_descriptor_write_next == 5'(entry)) :
                                                        (video_descriptor_write == 5'(entry)));

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first | load_second | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [22:0] data;

    always_ff @(posedge entry_clk) begin
      data <= video_descriptor_parity_data[entry % 2];
    end

    assign video_descriptor_entry[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      video_descriptor_write <= '0;
      video_descriptor_read  <= '0;
      video_descriptor_count <= '0;
    end else begin
      video_descriptor_write <= advance(video_descriptor_write,
                                        2'(video_descriptor_push_first) + 2'(video_descriptor_push_second),
                                        6'(DESCRIPTOR_DEPTH));
      video_descriptor_read  <= advance(video_descriptor_read, 2'(video_descriptor_pop), 6'(DESCRIPTOR_DEPTH));
      video_descriptor_count <= video_descriptor_count + 5'(video_descriptor_push_first) +
                                5'(video_descriptor_push_second) - 5'(video_descriptor_pop);
    end
  end

  // Room, pointers and the packet in progress. Every sum is formed before the accept
  // bits are known, which then only select one.
  logic [10:0] video_room_next;
  logic [8:0]  island_room_next;
  logic [7:0]  video_queue_room_next;
  logic [7:0]  island_queue_room_next;
  logic [9:0]  video_next_update;
  logic [7:0]  island_next_update;

  always_comb begin
    logic [10:0] video_base;
    logic [8:0]  island_base;
    logic [7:0]  video_queue_base;
    logic [7:0]  island_queue_base;
    logic        first_video;
    logic        first_island_kind;
    logic        second_video;
    logic        second_island_kind;

    first_video        = first_accept & ~event_first_island;
    first_island_kind  = first_accept & event_first_island;
    second_video       = second_accept & ~event_second_island;
    second_island_kind = second_accept & event_second_island;

    video_base        = video_room + {1'b0, video_release} +
                        ((kill_release && !current_island) ? {2'b00, current_units} : 11'd0);
    island_base       = island_room + island_release +
                        ((kill_release && current_island) ? current_units : 9'd0);
    video_queue_base  = video_queue_room + 8'(video_queue_release) + 8'(kill_release && !current_island);
    island_queue_base = island_queue_room + 8'(island_queue_release) + 8'(kill_release && current_island);

    case ({first_video, second_video})
      2'b10:   video_room_next = video_base - {2'b00, event_first_units};
      2'b01:   video_room_next = video_base - {2'b00, event_second_units};
      2'b11:   video_room_next = video_base - {1'b0, event_second_need};
      default: video_room_next = video_base;
    endcase
    case ({first_island_kind, second_island_kind})
      2'b10:   island_room_next = island_base - event_first_units;
      2'b01:   island_room_next = island_base - event_second_units;
      2'b11:   island_room_next = island_base - event_second_need[8:0];
      default: island_room_next = island_base;
    endcase
    video_queue_room_next  = video_queue_base - 8'(first_video) - 8'(second_video);
    island_queue_room_next = island_queue_base - 8'(first_island_kind) - 8'(second_island_kind);

    // Next free word or entry
    if (second_video) begin
      if (first_accept && event_same_kind) begin
        video_next_update = video_next + event_second_need;
      end else if (kill_release && !current_island) begin
        video_next_update = current_start + 10'(event_second_units);
      end else begin
        video_next_update = video_next + 10'(event_second_units);
      end
    end else if (first_video) begin
      video_next_update = video_next + 10'(event_first_units);
    end else if (kill_release && !current_island) begin
      video_next_update = current_start;
    end else begin
      video_next_update = video_next;
    end
    if (second_island_kind) begin
      if (first_accept && event_same_kind) begin
        island_next_update = island_next + 8'(event_second_need);
      end else if (kill_release && current_island) begin
        island_next_update = current_start[7:0] + 8'(event_second_units);
      end else begin
        island_next_update = island_next + 8'(event_second_units);
      end
    end else if (first_island_kind) begin
      island_next_update = island_next + 8'(event_first_units);
    end else if (kill_release && current_island) begin
      island_next_update = current_start[7:0];
    end else begin
      island_next_update = island_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      video_room           <= 11'd1024;
      island_room          <= 9'd256;
      video_queue_room     <= 8'(QUEUE_ENTRIES);
      island_queue_room    <= 8'(QUEUE_ENTRIES);
      video_release        <= '0;
      island_release       <= '0;
      video_queue_release  <= '0;
      island_queue_release <= '0;
      video_next           <= '0;
      island_next          <= '0;
      last_written_island  <= 1'b0;
      current_accepted     <= 1'b0;
    end else begin
      video_room        <= video_room_next;
      island_room       <= island_room_next;
      video_queue_room  <= video_queue_room_next;
      island_queue_room <= island_queue_room_next;

      video_release        <= reader_video_release;
      island_release       <= reader_island_release;
      video_queue_release  <= 2'(reader_video_pop);
      island_queue_release <= 2'(reader_island_pop);

      video_next  <= video_next_update;
      island_next <= island_next_update;

      if (second_push) begin
        last_written_island <= event_second_island;
      end else if (first_push) begin
        last_written_island <= first_is_island;
      end

      if (event_second_active && !event_second_end) begin
        current_accepted <= second_accept;
      end else if (event_first_active && !event_first_end && !event_first_kill) begin
        current_accepted <= first_ok;
      end else if (event_first_active || event_second_active) begin
        current_accepted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_second_active && !event_second_end) begin
      current_island  <= event_second_island;
      current_start   <= event_second_island ? {2'b00, second_island_address} : second_video_address;
      current_address <= event_second_island ? {2'b00, second_island_address} : second_video_address;
      current_units   <= current_units_next;
      current_last    <= event_second_last;
      current_err     <= event_second_err;
    end else if (event_first_active && event_first_header && !event_first_end) begin
      current_island  <= event_first_island;
      current_start   <= event_first_island ? {2'b00, island_next} : video_next;
      current_address <= event_first_island ? {2'b00, island_next} : video_next;
      current_units   <= current_units_next;
      current_last    <= event_first_last;
      current_err     <= event_first_err;
    end else if (event_first_active) begin
      current_err <= current_err | event_first_err;
      if (current_island) begin
        current_address <= {2'b00, current_address[7:0] + 8'(event_island_now_done)};
      end else begin
        current_address <= current_address + 10'(event_video_now_done);
      end
    end
  end

  // Partial word of the packet in progress
  logic stage_clk;

  frla_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (event_first_active | event_second_active | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (event_second_active) begin
      video_stage  <= video_second_word;
      island_stage <= island_second_entry;
    end else begin
      video_stage  <= event_video_now_done ? video_later_word : video_now_word;
      island_stage <= event_island_now_done ? island_later_entry : island_now_entry;
    end
  end

  // Drop pulses, one a cycle. Legal one-character packets dropped for room come
  // at up to 4/3 a cycle, so the backlog is deep enough for any burst that the
  // merge can deliver. It saturates at 255, which only a flood of PKT
  // characters without headers reaches.
  logic [7:0] drop_backlog;
  logic [2:0] drop_events;

  always_comb begin
    drop_events = event_drops +
                  3'(event_first_active && event_first_header && !first_accept) +
                  3'(event_second_active && !second_accept) +
                  3'(kill_release);
  end

  always_ff @(posedge clk) begin
    logic [8:0] backlog;

    if (!rst_n) begin
      drop_backlog <= '0;
    end else begin
      backlog = {1'b0, drop_backlog} + {6'd0, drop_events} - {8'd0, drop_backlog != 8'd0};
      drop_backlog <= backlog[8] ? 8'hFF : backlog[7:0];
    end
  end

  assign pkt_dropped = (drop_backlog != 8'd0);

  // Buffers

  logic       reader_video_read;
  logic [9:0] reader_video_address;
  logic       reader_island_read;
  logic [7:0] reader_island_address;
  logic       fetch_read;
  logic       fetch_island;
  logic       fetch_also;
  logic [6:0] video_queue_head;
  logic [6:0] island_queue_head;
  logic [6:0] video_queue_tail;
  logic [6:0] island_queue_tail;

  logic [3:0][127:0] video_rdata;
  logic [63:0]       island_rdata;
  logic [27:0]       video_queue_rdata;
  logic [27:0]       island_queue_rdata;

  // Video banks: a write wins and the reader only reads a bank that is free
  for (genvar bank = 0; bank < 4; bank++) begin : g_video
    logic         write_first;
    logic         write_second;
    logic         read;
    logic         ce;
    logic [7:0]   address;
    logic [127:0] wdata;

    assign write_first  = channel_valid[0] & (channel_address[0][1:0] == bank);
    assign write_second = channel_valid[1] & (channel_address[1][1:0] == bank);
    assign read         = reader_video_read & (reader_video_address[1:0] == bank);
    assign ce           = write_first | write_second | read;
    assign address      = write_first ? channel_address[0][9:2] :
                          write_second ? channel_address[1][9:2] : reader_video_address[9:2];
    assign wdata        = write_first ? channel_data[0] : channel_data[1];

    frla_sram_256x64 u_video_lo (
      .clk   (clk),
      .ce    (ce),
      .we    (write_first | write_second),
      .addr  (address),
      .wdata (wdata[63:0]),
      .rdata (video_rdata[bank][63:0])
    );

    frla_sram_256x64 u_video_hi (
      .clk   (clk),
      .ce    (ce),
      .we    (write_first | write_second),
      .addr  (address),
      .wdata (wdata[127:64]),
      .rdata (video_rdata[bank][127:64])
    );
  end

  // Island buffer
  logic [7:0] island_address;

  assign island_address = pending_pop ? pending_head[71:64] : reader_island_address;

  frla_sram_256x32 u_island_lo (
    .clk   (clk),
    .ce    (pending_pop | reader_island_read),
    .we    (pending_pop),
    .addr  (island_address),
    .wdata (pending_head[31:0]),
    .rdata (island_rdata[31:0])
  );

  frla_sram_256x32 u_island_hi (
    .clk   (clk),
    .ce    (pending_pop | reader_island_read),
    .we    (pending_pop),
    .addr  (island_address),
    .wdata (pending_head[63:32]),
    .rdata (island_rdata[63:32])
  );

  // Descriptor queues: {switch, error, length minus one} in each half of a word. The
  // second descriptor of a word writes the first again from a copy.
  logic [12:0] video_queue_half;
  logic [12:0] island_queue_half;
  logic [12:0] video_queue_low;
  logic [12:0] island_queue_low;

  assign video_queue_write  = video_descriptor_pop;
  assign island_queue_write = pending_pop & pending_head[90];
  assign video_queue_half   = {video_descriptor_head[22:21], video_descriptor_head[10:0]};
  assign island_queue_half  = {pending_head[89:88], 3'b000, pending_head[79:72]};

  always_ff @(posedge clk) begin
    if (video_queue_write && !video_queue_tail[0]) begin
      video_queue_low <= video_queue_half;
    end
    if (island_queue_write && !island_queue_tail[0]) begin
      island_queue_low <= island_queue_half;
    end
  end

  frla_sram_64x28 u_video_queue (
    .clk   (clk),
    .ce    (video_queue_write | (fetch_read & ~fetch_island) | (fetch_also & fetch_island)),
    .we    (video_queue_write),
    .addr  (video_queue_write ? video_queue_tail[6:1] : video_queue_head[6:1]),
    .wdata (video_queue_tail[0] ? {2'b00, video_queue_half, video_queue_low} :
                                  {2'b00, 13'd0, video_queue_half}),
    .rdata (video_queue_rdata)
  );

  frla_sram_64x28 u_island_queue (
    .clk   (clk),
    .ce    (island_queue_write | (fetch_read & fetch_island) | (fetch_also & ~fetch_island)),
    .we    (island_queue_write),
    .addr  (island_queue_write ? island_queue_tail[6:1] : island_queue_head[6:1]),
    .wdata (island_queue_tail[0] ? {2'b00, island_queue_half, island_queue_low} :
                                   {2'b00, 13'd0, island_queue_half}),
    .rdata (island_queue_rdata)
  );

  // Reader

  // Descriptor fetch. The head of the queue read last is next unless its switch bit is
  // set, in which case the other queue holds the next packet. Descriptors still waiting
  // in front of a queue count as present, and the fetch waits until they are written,
  // so that a later packet of the other kind cannot overtake them. The other queue's
  // head is read in the same cycle where it can be, so that a switch costs no second
  // fetch.
  logic [7:0]  video_queue_count;
  logic [7:0]  island_queue_count;
  logic [12:0] video_head_half;
  logic [12:0] island_head_half;
  logic [9:0]  video_read_start;
  logic [7:0]  island_read_start;
  logic        fetch_busy;
  logic        fetch_from_island;
  logic        last_read_island;
  logic        try_other;
  logic        next_valid;
  logic        next_island;
  logic [26:5] next_descriptor;
  logic        fetch_take;
  logic        fetch_retry;
  logic        fetch_other_valid;
  logic        take_island;
  logic        sender_take;
  logic [12:0] fetched;

  always_comb begin
    logic video_has;
    logic island_has;
    logic last_has;
    logic written;
    logic write_blocks;
    logic switch_seen;

    video_has  = (video_queue_count != 8'd0) | (video_descriptor_count != 5'd0);
    island_has = (island_queue_count != 8'd0) | (island_descriptor_count != 5'd0);
    last_has   = last_read_island ? island_has : video_has;
    if (try_other || !last_has) begin
      fetch_island = ~last_read_island;
    end else begin
      fetch_island = last_read_island;
    end
    written      = fetch_island ? (island_queue_count != 8'd0) : (video_queue_count != 8'd0);
    write_blocks = fetch_island ? island_queue_write : video_queue_write;
    fetch_read   = (~next_valid | sender_take) & ~fetch_busy & ~write_blocks & written;
    fetch_also   = fetch_read & (fetch_island == last_read_island) &
                   (fetch_island ? (video_queue_count != 8'd0) & ~video_queue_write :
                                   (island_queue_count != 8'd0) & ~island_queue_write);

    video_head_half  = video_queue_head[0] ? video_queue_rdata[25:13] : video_queue_rdata[12:0];
    island_head_half = island_queue_head[0] ? island_queue_rdata[25:13] : island_queue_rdata[12:0];

    switch_seen = fetch_busy & (fetch_from_island == last_read_island) &
                  (fetch_from_island ? island_head_half[12] : video_head_half[12]);
    fetch_retry = switch_seen & ~fetch_other_valid;
    fetch_take  = fetch_busy & ~fetch_retry;
    take_island = fetch_from_island ^ switch_seen;
    fetched     = take_island ? island_head_half : video_head_half;
  end

  assign reader_video_pop  = fetch_take & ~take_island;
  assign reader_island_pop = fetch_take & take_island;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy         <= 1'b0;
      fetch_other_valid  <= 1'b0;
      fetch_from_island  <= 1'b0;
      last_read_island   <= 1'b0;
      try_other          <= 1'b0;
      next_valid         <= 1'b0;
      video_queue_count  <= '0;
      island_queue_count <= '0;
      video_queue_head   <= '0;
      island_queue_head  <= '0;
      video_queue_tail   <= '0;
      island_queue_tail  <= '0;
      video_read_start   <= '0;
      island_read_start  <= '0;
    end else begin
      fetch_busy        <= fetch_read;
      fetch_other_valid <= fetch_also;
      if (fetch_read) begin
        fetch_from_island <= fetch_island;
      end
      if (fetch_retry) begin
        try_other <= 1'b1;
      end else if (fetch_take) begin
        try_other        <= 1'b0;
        last_read_island <= take_island;
      end
      if (fetch_take) begin
        next_valid <= 1'b1;
      end else if (sender_take) begin
        next_valid <= 1'b0;
      end
      video_queue_count  <= video_queue_count + 8'(video_queue_write) - 8'(reader_video_pop);
      island_queue_count <= island_queue_count + 8'(island_queue_write) - 8'(reader_island_pop);
      video_queue_head   <= video_queue_head + 7'(reader_video_pop);
      island_queue_head  <= island_queue_head + 7'(reader_island_pop);
      video_queue_tail   <= video_queue_tail + 7'(video_queue_write);
      island_queue_tail  <= island_queue_tail + 7'(island_queue_write);
      if (reader_video_pop) begin
        video_read_start <= video_read_start + 10'(fetched[10:3]) + 10'd1;
      end
      if (reader_island_pop) begin
        island_read_start <= island_read_start + 8'(fetched[7:2]) + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      next_descriptor <= {fetched[11], take_island ? {2'b00, island_read_start} : video_read_start,
                          fetched[10:0]};
      next_island     <= take_island;
    end
  end

  // Sender
  localparam logic [1:0] RETURN_HEADER = 2'd0;
  localparam logic [1:0] RETURN_VIDEO  = 2'd1;
  localparam logic [1:0] RETURN_LOW    = 2'd2;
  localparam logic [1:0] RETURN_HIGH   = 2'd3;

  logic        send_active;
  logic        send_island;
  logic        send_err;
  logic [9:0]  send_start;
  logic [10:0] send_last;
  logic [7:0]  send_word;
  logic        send_high;
  logic [7:0]  send_last_word;
  logic        send_last_high;

  logic [2:0]  out_count;
  logic [2:0]  in_flight;
  logic [3:0]  out_used;
  logic        credit;
  logic        chain_credit;
  logic        issue_header;
  logic        chain_header;
  logic        issue_video;
  logic        issue_low;
  logic        issue_high;
  logic        final_read;

  logic        return_valid;
  logic [1:0]  return_type;
  logic [1:0]  return_bank;
  logic        return_eop;
  logic        return_alone;
  logic        return_chained;
  logic [63:0] low_hold;

  // The next packet's header goes out with the last read of the packet before, so a
  // header costs the reader no cycle of its own while packets follow one another. The
  // output FIFO then takes two words in one cycle.
  always_comb begin
    logic [9:0] video_address;
    logic       bank_written;

    // Words in the output FIFO or on their way there. A read reserves its word, and a
    // high island read fills the word that its low read reserved.
    out_used      = {1'b0, out_count} + {1'b0, in_flight};
    credit        = out_used <= 4'd3;
    video_address = send_start + {2'b00, send_word};
    bank_written  = (channel_valid[0] & (channel_address[0][1:0] == video_address[1:0])) |
                    (channel_valid[1] & (channel_address[1][1:0] == video_address[1:0]));

    issue_video  = send_active & ~send_island & credit & ~bank_written;
    issue_low    = send_active & send_island & ~send_high & credit & ~pending_pop;
    issue_high   = send_active & send_island & send_high & ~pending_pop;
    final_read   = (send_word == send_last_word) &
                   (issue_video | (issue_low & ~send_last_high) | issue_high);
    chain_credit = issue_high ? (out_used <= 4'd3) : (out_used <= 4'd2);
    chain_header = final_read & next_valid & chain_credit;
    issue_header = (~send_active & next_valid & credit) | chain_header;

    reader_video_read     = issue_video;
    reader_video_address  = video_address;
    reader_island_read    = issue_low | issue_high;
    reader_island_address = send_start[7:0] + {send_word[6:0], send_high};
    sender_take           = issue_header;

    reader_video_release  = (final_read & ~send_island) ? {2'b00, send_last_word} + 10'd1 : 10'd0;
    reader_island_release = (final_read & send_island) ? 9'(send_last[7:2]) + 9'd1 : 9'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active    <= 1'b0;
      send_high      <= 1'b0;
      return_valid   <= 1'b0;
      return_chained <= 1'b0;
    end else begin
      return_valid   <= issue_header | issue_video | issue_low | issue_high;
      return_chained <= chain_header;
      if (issue_header) begin
        send_active <= 1'b1;
      end else if (final_read) begin
        send_active <= 1'b0;
      end
      if (issue_low && !final_read) begin
        send_high <= 1'b1;
      end else if (issue_high || issue_header) begin
        send_high <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_header) begin
      send_island    <= next_island;
      send_err       <= next_descriptor[26];
      send_start     <= next_descriptor[25:16];
      send_last      <= next_descriptor[15:5];
      send_word      <= '0;
      send_last_word <= next_descriptor[15:8];
      send_last_high <= next_descriptor[7];
    end else if (issue_video || issue_high || (issue_low && final_read)) begin
      send_word <= send_word + 8'd1;
    end
    return_type  <= (issue_header && !chain_header) ? RETURN_HEADER :
                    issue_video ? RETURN_VIDEO :
                    issue_low ? RETURN_LOW : RETURN_HIGH;
    return_bank  <= reader_video_address[1:0];
    return_eop   <= final_read;
    return_alone <= issue_low & final_read;
    if (return_valid && return_type == RETURN_LOW) begin
      low_hold <= island_rdata;
    end
  end

  // Output FIFO. A chained header is the second word of its cycle.
  logic         out_push;
  logic         out_pop;
  logic [129:0] out_word;
  logic [129:0] header_word;
  logic [3:0][129:0] out_entry;
  logic [1:0]   out_write;
  logic [1:0]   out_read;

  always_comb begin
    header_word = {1'b1, 1'b0, (send_island ? TUN_ISLAND : TUN_VIDEO), 7'd0, send_err,
                   16'(send_last) + 16'd1, 96'd0};
    out_push    = return_valid & ((return_type != RETURN_LOW) | return_alone);
    case (return_type)
      RETURN_HEADER: out_word = header_word;
      RETURN_VIDEO:  out_word = {1'b0, return_eop, video_rdata[return_bank]};
      RETURN_LOW:    out_word = {1'b0, return_eop, 64'd0, island_rdata};
      default:       out_word = {1'b0, return_eop, island_rdata, low_hold};
    endcase
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_out
    logic load_first;
    logic load_header;
    logic entry_clk;

    assign load_first  = out_push & (out_write == entry);
    assign load_header = return_chained & (out_write + 2'd1 == 2'(entry));

    frla_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_first | load_header | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [129:0] data;

    always_ff @(posedge entry_clk) begin
      data <= load_header ? header_word : out_word;
    end

    assign out_entry[entry] = data;
  end

  assign pkt_valid = (out_count != 3'd0);
  assign pkt_sop   = out_entry[out_read][129];
  assign pkt_eop   = out_entry[out_read][128];
  assign pkt_data  = out_entry[out_read][127:0];
  assign out_pop   = pkt_valid & pkt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
      in_flight <= '0;
      pkt_sent  <= 1'b0;
    end else begin
      out_write <= out_write + 2'(out_push) + 2'(return_chained);
      out_read  <= out_read + 2'(out_pop);
      out_count <= out_count + 3'(out_push) + 3'(return_chained) - 3'(out_pop);
      in_flight <= in_flight + 3'(issue_header) + 3'(issue_video || issue_low) -
                   3'(out_push) - 3'(return_chained);
      pkt_sent  <= out_pop & pkt_eop;
    end
  end

endmodule
