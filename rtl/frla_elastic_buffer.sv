// Eight-entry asynchronous FIFO from a lane's rx clock into core_clk.
// The write side stores each word in its own clock-gated entry and advances
// binary and Gray write pointers; the read side pops an entry as soon as the
// synchronized write pointer shows it and holds it for one cycle in rd_data_reg.
// Both Gray pointers are plain flops, so each crossing bus launches from registers.
module frla_elastic_buffer (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [35:0] rd_data,
  input  logic        test_enable
);

  logic [7:0][35:0] entry_word;
  logic [7:0]       entry_clk;

  logic [3:0] wr_ptr_bin;
  logic [3:0] wr_ptr_gray;
  logic [3:0] wr_ptr_bin_next;
  logic [3:0] rd_ptr_gray_sync;
  logic       full;
  logic       write;

  logic [3:0]  rd_ptr_bin;
  logic [3:0]  rd_ptr_gray;
  logic [3:0]  rd_ptr_bin_next;
  logic [3:0]  wr_ptr_gray_sync;
  logic        not_empty;
  logic        rd_data_clk;
  logic [35:0] rd_data_reg;

  // Pointer crossings
  frla_sync #(
    .WIDTH (4)
  ) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_ptr_gray),
    .q   (rd_ptr_gray_sync)
  );

  frla_sync #(
    .WIDTH (4)
  ) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_ptr_gray),
    .q   (wr_ptr_gray_sync)
  );

  // Write side
  assign full            = wr_ptr_gray == {~rd_ptr_gray_sync[3:2], rd_ptr_gray_sync[1:0]};
  assign write           = wr_en & ~full;
  assign wr_ptr_bin_next = wr_ptr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr_bin  <= 4'd0;
      wr_ptr_gray <= 4'd0;
    end else if (write) begin
      wr_ptr_bin  <= wr_ptr_bin_next;
      wr_ptr_gray <= wr_ptr_bin_next ^ (wr_ptr_bin_next >> 1);
    end
  end

  // Entries
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic [35:0] entry_data;

    frla_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      ((write & (wr_ptr_bin[2:0] == entry)) | ~wr_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_data <= wr_data;
    end

    assign entry_word[entry] = entry_data;
  end

  // Read side
  assign not_empty       = rd_ptr_gray != wr_ptr_gray_sync;
  assign rd_ptr_bin_next = rd_ptr_bin + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr_bin  <= 4'd0;
      rd_ptr_gray <= 4'd0;
      rd_valid    <= 1'b0;
    end else begin
      rd_valid <= not_empty;
      if (not_empty) begin
        rd_ptr_bin  <= rd_ptr_bin_next;
        rd_ptr_gray <= rd_ptr_bin_next ^ (rd_ptr_bin_next >> 1);
      end
    end
  end

  // The entry select comes from the read pointer alone, and the load is qualified
  // by the synchronized write pointer, so the entry is stable when it is taken.
  frla_clock_gate u_rd_data_gate (
    .clk         (rd_clk),
    .enable      (not_empty | ~rd_rst_n),
    .test_enable (test_enable),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data_reg <= entry_word[rd_ptr_bin[2:0]];
  end

  assign rd_data = rd_data_reg;

endmodule
