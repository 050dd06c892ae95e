// FRL receive tunnel adapter: four lanes in, tunnel packets out, pass-through bus.
// Lanes are moved into core_clk, decoded, aligned and corrected, merged into one
// character stream and repacked into tunnel packets. Configuration requests come
// in on cfg_* and are answered on the tunnel. The pass-through bus is two stages.
module frla
  import frla_pkg::*;
#(
  parameter int NUM_LOCATORS = 2
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // lane 0
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [35:0]  rx_data0,
  input  logic         rx_valid0,

  // lane 1
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [35:0]  rx_data1,
  input  logic         rx_valid1,

  // lane 2
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [35:0]  rx_data2,
  input  logic         rx_valid2,

  // lane 3
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [35:0]  rx_data3,
  input  logic         rx_valid3,

  // tunnel output
  output logic [127:0] tun_data,
  output logic         tun_valid,
  output logic         tun_sop,
  output logic         tun_eop,
  input  logic         tun_ready,

  // configuration requests
  input  logic [31:0]  cfg_data,
  input  logic         cfg_valid,
  output logic         cfg_ready,

  // pass-through bus
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Lane port arrays
  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0]       rx_valid;
  logic [3:0][35:0] rx_data;

  assign rx_clk   = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign rx_data  = {rx_data3, rx_data2, rx_data1, rx_data0};

  // Core reset
  logic core_rst_n_sync;

  frla_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // Configuration
  logic       cfg_enable;
  logic       cfg_fec_enable;
  logic       cfg_three_lanes;
  logic [2:0] cfg_rate;

  // Lane status and events
  logic [3:0]       lane_locked;
  logic [3:0][1:0]  lane_chars_written;
  logic [3:0]       lane_captured;
  logic [3:0]       lane_overrun;
  logic [3:0]       lane_timed_out;
  logic [3:0]       lane_corrected;
  logic [3:0]       lane_uncorrectable;
  logic [3:0][1:0]  lane_violations;

  // Alignment control
  logic [3:0] align_arm;
  logic       align_start;
  logic       aligned;
  logic       align_break;
  logic       align_loss;
  logic       align_overrun;

  // Locator requests and results
  logic [3:0]       fec_req_valid;
  logic [3:0]       fec_req_ready;
  logic [3:0][2:0]  fec_req_slot;
  logic [3:0][31:0] fec_req_syndromes;
  logic [3:0]       fec_res_valid;
  logic [3:0][2:0]  fec_res_slot;
  logic [3:0][33:0] fec_res_data;

  // Deskew to merge
  logic [3:0]       deskew_valid;
  logic [3:0][17:0] deskew_char;
  logic             merge_pop;

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        rx_side_rst_n;
    logic        core_side_rst_n;
    logic        eb_wr_en;
    logic [35:0] eb_wr_data;
    logic        eb_rd_valid;
    logic [35:0] eb_rd_data;
    logic        dec_valid;
    logic [33:0] dec_chars;
    logic [1:0]  dec_violation;

    // A lane is held in reset while its own or the core's reset is asserted
    frla_reset_sync u_rx_reset (
      .clk       (rx_clk[lane]),
      .rst_n_in  (rx_rst_n[lane] & core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (rx_side_rst_n)
    );

    frla_reset_sync u_lane_reset (
      .clk       (core_clk),
      .rst_n_in  (rx_rst_n[lane] & core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_side_rst_n)
    );

    frla_lane_rx u_lane_rx (
      .clk      (rx_clk[lane]),
      .rst_n    (rx_side_rst_n),
      .rx_data  (rx_data[lane]),
      .rx_valid (rx_valid[lane]),
      .wr_en    (eb_wr_en),
      .wr_data  (eb_wr_data)
    );

    frla_elastic_buffer u_elastic (
      .wr_clk      (rx_clk[lane]),
      .wr_rst_n    (rx_side_rst_n),
      .wr_en       (eb_wr_en),
      .wr_data     (eb_wr_data),
      .rd_clk      (core_clk),
      .rd_rst_n    (core_side_rst_n),
      .rd_valid    (eb_rd_valid),
      .rd_data     (eb_rd_data),
      .test_enable (scan_en)
    );

    frla_decode u_decode (
      .clk           (core_clk),
      .rst_n         (core_side_rst_n),
      .in_valid      (eb_rd_valid),
      .in_data       (eb_rd_data),
      .out_valid     (dec_valid),
      .out_chars     (dec_chars),
      .out_violation (dec_violation)
    );

    frla_deskew u_deskew (
      .clk               (core_clk),
      .rst_n             (core_side_rst_n),
      .test_enable       (scan_en),
      .fec_enable        (cfg_fec_enable),
      .rate              (cfg_rate),
      .in_valid          (dec_valid),
      .in_chars          (dec_chars),
      .in_violation      (dec_violation),
      .locked            (lane_locked[lane]),
      .chars_written     (lane_chars_written[lane]),
      .captured          (lane_captured[lane]),
      .overrun           (lane_overrun[lane]),
      .timeout           (lane_timed_out[lane]),
      .violations        (lane_violations[lane]),
      .corrected         (lane_corrected[lane]),
      .uncorrectable     (lane_uncorrectable[lane]),
      .arm               (align_arm[lane]),
      .read_start        (align_start),
      .read_enable       (aligned),
      .fec_req_valid     (fec_req_valid[lane]),
      .fec_req_ready     (fec_req_ready[lane]),
      .fec_req_slot      (fec_req_slot[lane]),
      .fec_req_syndromes (fec_req_syndromes[lane]),
      .fec_res_valid     (fec_res_valid[lane]),
      .fec_res_slot      (fec_res_slot[lane]),
      .fec_res_data      (fec_res_data[lane]),
      .out_valid         (deskew_valid[lane]),
      .out_char          (deskew_char[lane]),
      .pop               (merge_pop)
    );
  end

  // Lane alignment
  frla_lane_align u_align (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .enable             (cfg_enable),
    .three_lanes        (cfg_three_lanes),
    .lane_locked        (lane_locked),
    .lane_chars_written (lane_chars_written),
    .lane_captured      (lane_captured),
    .lane_overrun       (lane_overrun),
    .arm                (align_arm),
    .read_start         (align_start),
    .aligned            (aligned),
    .break_out          (align_break),
    .align_loss         (align_loss),
    .overrun_event      (align_overrun)
  );

  // Error-locator engines
  frla_locator_pool #(
    .NUM_LOCATORS (NUM_LOCATORS)
  ) u_locator_pool (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .req_valid      (fec_req_valid),
    .req_ready      (fec_req_ready),
    .req_slot       (fec_req_slot),
    .req_syndromes  (fec_req_syndromes),
    .res_valid      (fec_res_valid),
    .res_slot       (fec_res_slot),
    .res_data       (fec_res_data)
  );

  // Lane merge
  logic         merge_valid;
  logic [127:0] merge_data;
  logic [7:0]   merge_ctrl;
  logic [7:0]   merge_err;
  logic [3:0]   merge_count;
  logic         merge_break;

  frla_merge u_merge (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (scan_en),
    .three_lanes (cfg_three_lanes),
    .aligned     (aligned),
    .break_in    (align_break),
    .in_valid    (deskew_valid),
    .in_chars    (deskew_char),
    .pop         (merge_pop),
    .out_valid   (merge_valid),
    .out_data    (merge_data),
    .out_ctrl    (merge_ctrl),
    .out_err     (merge_err),
    .out_count   (merge_count),
    .out_break   (merge_break)
  );

  // Repacker and packet buffers
  logic         pkt_valid;
  logic [127:0] pkt_data;
  logic         pkt_sop;
  logic         pkt_eop;
  logic         pkt_ready;
  logic         pkt_dropped;
  logic         pkt_sent;

  frla_repack u_repack (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (scan_en),
    .in_valid    (merge_valid),
    .in_data     (merge_data),
    .in_ctrl     (merge_ctrl),
    .in_err      (merge_err),
    .in_count    (merge_count),
    .in_break    (merge_break),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_sop     (pkt_sop),
    .pkt_eop     (pkt_eop),
    .pkt_ready   (pkt_ready),
    .pkt_dropped (pkt_dropped),
    .pkt_sent    (pkt_sent)
  );

  // Configuration registers
  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic         rsp_ready;
  logic         cfg_ready_reg;

  frla_config u_config (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .test_enable        (scan_en),
    .cfg_data           (cfg_data),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready_reg),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_ready          (rsp_ready),
    .enable             (cfg_enable),
    .fec_enable         (cfg_fec_enable),
    .three_lanes        (cfg_three_lanes),
    .rate               (cfg_rate),
    .lane_locked        (lane_locked),
    .aligned            (aligned),
    .align_loss         (align_loss),
    .overrun            (align_overrun),
    .pkt_dropped        (pkt_dropped),
    .pkt_sent           (pkt_sent),
    .lane_corrected     (lane_corrected),
    .lane_uncorrectable (lane_uncorrectable),
    .lane_violations    (lane_violations),
    .lane_timeout       (lane_timed_out)
  );

  // Tunnel output
  logic tun_valid_reg;

  frla_tunnel_out u_tunnel_out (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (scan_en),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_sop     (pkt_sop),
    .pkt_eop     (pkt_eop),
    .pkt_ready   (pkt_ready),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready),
    .tun_data    (tun_data),
    .tun_valid   (tun_valid_reg),
    .tun_sop     (tun_sop),
    .tun_eop     (tun_eop),
    .tun_ready   (tun_ready)
  );

  // Pass-through bus
  logic pt_out_valid_reg;

  frla_passthrough u_passthrough (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (scan_en),
    .in_data     (pt_in_data),
    .in_valid    (pt_in_valid),
    .out_data    (pt_out_data),
    .out_valid   (pt_out_valid_reg)
  );

  // No transfer is presented or accepted while the core is in reset
  assign tun_valid    = tun_valid_reg & core_rst_n_sync;
  assign cfg_ready    = cfg_ready_reg & core_rst_n_sync;
  assign pt_out_valid = pt_out_valid_reg & core_rst_n_sync;

endmodule
