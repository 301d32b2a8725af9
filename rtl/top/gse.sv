module gse
  import gse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  input  logic [IN_DATA_W-1:0]         s_axis_tdata,
  input  logic                         s_axis_tvalid,
  output logic                         s_axis_tready,
  input  logic                         s_axis_tlast,
  input  logic [DEST_W-1:0]            s_axis_tdest,
  input  logic [IN_USER_W-1:0]         s_axis_tuser,

  output logic [OUT_DATA_W-1:0]        m_axis_tdata,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic                         m_axis_tlast,
  output logic [DEST_W-1:0]            m_axis_tdest,
  output logic [OUT_USER_W-1:0]        m_axis_tuser,

  input  logic [7:0]                   ring_in,
  input  logic                         ring_in_valid,
  output logic [7:0]                   ring_out,
  output logic                         ring_out_valid,

  input  logic                         mbist_en,
  output logic                         mbist_done,
  output logic                         mbist_fail,

  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]   scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]   scan_out
);

  localparam int HALF = NUM_SLICES / 2;
  localparam int COLUMNS = NUM_SLICES - HALF;
  localparam int PAIRS = (COLUMNS + 1) / 2;
  localparam int CONFIG_W = MIN_WEIGHT_W + DEPTH_BIAS_W;
  localparam int SIDE_W = CONFIG_W + 11;
  localparam int MAP_W = NUM_SLICES * MACROS_PER_SLICE;
  localparam int STATUS_W = 18 + MAP_W;
  localparam int EGRESS_DEPTH = 4;

  // resets
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic core_rst_n;

  gse_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (rst_sync_n)
  );

  gse_reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .reset_n_async (ring_rst_n),
    .reset_n       (ring_rst_sync_n)
  );

  // configuration from the ring
  logic                cfg_req;
  logic [CONFIG_W-1:0] cfg_data;
  logic                cfg_ack;
  logic [CONFIG_W-1:0] cfg_hold;
  logic                cfg_strobe;
  logic                cfg_missing;
  logic                ring_up;

  // The raw ring reset is synchronised into clk, because after both resets
  // the core can leave reset before the ring node has entered it. While the
  // ring is seen in reset the configuration counts as missing, and a request
  // is acknowledged only after that, and taken only if it rises after it.
  gse_reset_sync u_ring_up_sync (
    .clk           (clk),
    .reset_n_async (ring_rst_n),
    .reset_n       (ring_up)
  );

  gse_handshake_receive #(
    .WIDTH       (CONFIG_W),
    .RESET_VALUE ({MIN_WEIGHT_DEFAULT, DEPTH_BIAS_DEFAULT})
  ) u_config_receive (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .enable  (ring_up),
    .req     (cfg_req),
    .data_in (cfg_data),
    .data    (cfg_hold),
    .strobe  (cfg_strobe),
    .ack     (cfg_ack)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n || !ring_up) begin
      cfg_missing <= 1'b1;
    end else if (cfg_strobe) begin
      cfg_missing <= 1'b0;
    end
  end

  // memory test sequencer
  logic [NUM_SLICES-1:0][MACROS_PER_SLICE-1:0] fail_seen;
  logic [1:0]                                  bist_op;
  logic [7:0]                                  bist_addr;
  logic                                        bist_data;
  logic [MAP_W-1:0]                            fail_map;

  gse_mbist_ctrl #(
    .SETTLE_CYCLES (16)
  ) u_mbist_ctrl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .mbist_en   (mbist_en),
    .fail_bits  (fail_seen),
    .bist_op    (bist_op),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .fail_map   (fail_map)
  );

  // ingress and spine
  logic                                        drop;
  logic [NUM_SLICES-1:0]                       slice_rst_n;
  logic [NUM_SLICES-1:0]                       in_valid;
  logic [NUM_SLICES-1:0][IN_DATA_W-1:0]        in_data;
  logic [NUM_SLICES-1:0][IN_USER_W-1:0]        in_user;
  logic [NUM_SLICES-1:0]                       in_last;
  logic [NUM_SLICES-1:0][SIDE_W-1:0]           side;
  logic [NUM_SLICES-1:0]                       in_credit;
  logic [NUM_SLICES-1:0]                       stat_bad;
  logic [NUM_SLICES-1:0][MACROS_PER_SLICE-1:0] bist_fail;
  logic [NUM_SLICES-1:0]                       bad_seen;

  gse_ingress #(
    .SIDE_W (SIDE_W)
  ) u_ingress (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tdest    (s_axis_tdest),
    .s_axis_tuser    (s_axis_tuser),
    .cfg_loaded      (!cfg_missing),
    .mbist_en        (mbist_en),
    .drop            (drop),
    .side            ({cfg_hold, bist_op, bist_addr, bist_data}),
    .slice_rst_n     (slice_rst_n),
    .slice_valid     (in_valid),
    .slice_data      (in_data),
    .slice_user      (in_user),
    .slice_last      (in_last),
    .slice_side      (side),
    .slice_credit    (in_credit),
    .slice_bad       (stat_bad),
    .slice_bist_fail (bist_fail),
    .stat_bad        (bad_seen),
    .bist_fail       (fail_seen)
  );

  // slices
  logic [NUM_SLICES-1:0]                   dr_req;
  logic [NUM_SLICES-1:0]                   dr_grant;
  logic [NUM_SLICES-1:0]                   dr_credit;
  logic [NUM_SLICES-1:0]                   dr_valid;
  logic [NUM_SLICES-1:0][DRAIN_DATA_W-1:0] dr_data;
  logic [NUM_SLICES-1:0][DRAIN_USER_W-1:0] dr_user;
  logic [NUM_SLICES-1:0]                   dr_last;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_slice
    gse_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[i]),
      .in_valid       (in_valid[i]),
      .in_data        (in_data[i]),
      .in_user        (in_user[i]),
      .in_last        (in_last[i]),
      .in_credit      (in_credit[i]),
      .dr_req         (dr_req[i]),
      .dr_grant       (dr_grant[i]),
      .dr_credit      (dr_credit[i]),
      .dr_valid       (dr_valid[i]),
      .dr_data        (dr_data[i]),
      .dr_user        (dr_user[i]),
      .dr_last        (dr_last[i]),
      .cfg_min_weight (side[i][SIDE_W-1 -: MIN_WEIGHT_W]),
      .cfg_depth_bias (side[i][11 +: DEPTH_BIAS_W]),
      .stat_bad       (stat_bad[i]),
      .bist_mode      (mbist_en),
      .bist_op        (side[i][10:9]),
      .bist_addr      (side[i][8:1]),
      .bist_data      (side[i][0]),
      .bist_fail      (bist_fail[i]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*i +: 2]),
      .scan_out       (scan_out[2*i +: 2])
    );
  end

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS_TOP-1 -: 2] = 2'b00;

  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[SCAN_CHAINS_TOP-1 -: 2];

  // drain rows, normalizers and egress
  logic [NUM_SLICES-1:0]   req_seen;
  logic [NUM_SLICES-1:0]   grant;
  logic [NUM_SLICES-1:0]   credit;
  logic [1:0]              norm_valid;
  logic [1:0][1:0][30:0]   norm_pixels;
  logic [1:0][DRAIN_USER_W-1:0] norm_user;
  logic [1:0][DEST_W-1:0]  norm_dest;
  logic [1:0]              norm_last;
  logic [1:0]              space_return;

  for (genvar r = 0; r < 2; r++) begin : g_row
    localparam int BASE = (r == 0) ? 0 : HALF;
    localparam int COUNT = (r == 0) ? HALF : NUM_SLICES - HALF;

    logic                    beat_valid;
    logic [DRAIN_DATA_W-1:0] beat_data;
    logic [DRAIN_USER_W-1:0] beat_user;
    logic                    beat_last;

    gse_drain_spine #(
      .ROW_SLICES (COUNT),
      .PAIRS      (PAIRS)
    ) u_drain_spine (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .dr_req     (dr_req[BASE +: COUNT]),
      .dr_valid   (dr_valid[BASE +: COUNT]),
      .dr_data    (dr_data[BASE +: COUNT]),
      .dr_user    (dr_user[BASE +: COUNT]),
      .dr_last    (dr_last[BASE +: COUNT]),
      .dr_grant   (dr_grant[BASE +: COUNT]),
      .dr_credit  (dr_credit[BASE +: COUNT]),
      .req_seen   (req_seen[BASE +: COUNT]),
      .grant      (grant[BASE +: COUNT]),
      .credit     (credit[BASE +: COUNT]),
      .beat_valid (beat_valid),
      .beat_data  (beat_data),
      .beat_user  (beat_user),
      .beat_last  (beat_last)
    );

    gse_normalizer #(
      .SLICES   (COUNT),
      .BASE     (BASE),
      .CAPACITY (4 * EGRESS_DEPTH)
    ) u_normalizer (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .req_seen     (req_seen[BASE +: COUNT]),
      .grant        (grant[BASE +: COUNT]),
      .credit       (credit[BASE +: COUNT]),
      .space_return (space_return[r]),
      .beat_valid   (beat_valid),
      .beat_data    (beat_data),
      .beat_user    (beat_user),
      .beat_last    (beat_last),
      .out_valid    (norm_valid[r]),
      .out_pixels   (norm_pixels[r]),
      .out_user     (norm_user[r]),
      .out_dest     (norm_dest[r]),
      .out_last     (norm_last[r])
    );
  end

  gse_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (norm_valid),
    .in_pixels     (norm_pixels),
    .in_user       (norm_user),
    .in_dest       (norm_dest),
    .in_last       (norm_last),
    .space_return  (space_return),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser)
  );

  // status counters
  logic [7:0] bad_tiles;
  logic [7:0] dropped_beats;
  logic [3:0] bad_count;
  logic [8:0] bad_total;

  always_comb begin
    bad_count = 4'd0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      bad_count = bad_count + 4'(bad_seen[i]);
    end
  end

  assign bad_total = {1'b0, bad_tiles} + 9'(bad_count);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bad_tiles <= 8'd0;
      dropped_beats <= 8'd0;
    end else begin
      bad_tiles <= bad_total[8] ? 8'hFF : bad_total[7:0];
      if (drop && dropped_beats != 8'hFF) begin
        dropped_beats <= dropped_beats + 8'd1;
      end
    end
  end

  // status to the ring
  logic                stat_req;
  logic [STATUS_W-1:0] stat_data;
  logic                stat_ack;
  logic                unused_status_launch;
  logic                unused_status_busy;

  gse_handshake_send #(
    .WIDTH (STATUS_W)
  ) u_status_send (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .start   (1'b1),
    .data_in ({fail_map, mbist_fail, mbist_done, dropped_beats, bad_tiles}),
    .launch  (unused_status_launch),
    .busy    (unused_status_busy),
    .req     (stat_req),
    .data    (stat_data),
    .ack     (stat_ack)
  );

  // register ring node
  gse_ring_node #(
    .CONFIG_W (CONFIG_W),
    .STATUS_W (STATUS_W)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_missing    (cfg_missing),
    .stat_req       (stat_req),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack)
  );

endmodule
