module gse_ingress
  import gse_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                                        clk,
  input  logic                                        rst_sync_n,
  output logic                                        core_rst_n,
  input  logic                                        scan_en,

  input  logic [IN_DATA_W-1:0]                        s_axis_tdata,
  input  logic                                        s_axis_tvalid,
  output logic                                        s_axis_tready,
  input  logic                                        s_axis_tlast,
  input  logic [DEST_W-1:0]                           s_axis_tdest,
  input  logic [IN_USER_W-1:0]                        s_axis_tuser,

  input  logic                                        cfg_loaded,
  input  logic                                        mbist_en,
  output logic                                        drop,
  input  logic [SIDE_W-1:0]                           side,

  output logic [NUM_SLICES-1:0]                       slice_rst_n,
  output logic [NUM_SLICES-1:0]                       slice_valid,
  output logic [NUM_SLICES-1:0][IN_DATA_W-1:0]        slice_data,
  output logic [NUM_SLICES-1:0][IN_USER_W-1:0]        slice_user,
  output logic [NUM_SLICES-1:0]                       slice_last,
  output logic [NUM_SLICES-1:0][SIDE_W-1:0]           slice_side,

  input  logic [NUM_SLICES-1:0]                       slice_credit,
  input  logic [NUM_SLICES-1:0]                       slice_bad,
  input  logic [NUM_SLICES-1:0][MACROS_PER_SLICE-1:0] slice_bist_fail,
  output logic [NUM_SLICES-1:0]                       stat_bad,
  output logic [NUM_SLICES-1:0][MACROS_PER_SLICE-1:0] bist_fail
);

  localparam int HALF = NUM_SLICES / 2;
  localparam int COLUMNS = NUM_SLICES - HALF;
  localparam int PAIRS = (COLUMNS + 1) / 2;
  localparam int BEAT_W = IN_DATA_W + IN_USER_W + 1 + DEST_W;
  localparam int RETURN_W = MACROS_PER_SLICE + 2;

  function automatic int pair_of(int slice);
    return ((slice < HALF) ? slice : slice - HALF) / 2;
  endfunction

  // core reset stage
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  // input register and skid entry
  logic [BEAT_W-1:0] entry;
  logic              entry_taken;
  logic              entry_spent;
  logic              entry_valid;
  logic [BEAT_W-1:0] skid;
  logic              skid_valid;
  logic [BEAT_W-1:0] head;
  logic              head_valid;
  logic              pop;
  logic              accepting;
  logic              room;
  logic              skid_valid_next;
  logic              entry_spent_next;

  logic entry_clk;
  logic skid_clk;

  // The wide entries load through clock gates instead of hold multiplexers.
  gse_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (s_axis_tready || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  gse_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((s_axis_tready && !skid_valid) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Valid enters the gated input register with the data, so no port input
  // passes logic ahead of a register.
  always_ff @(posedge entry_clk) begin
    entry <= {s_axis_tdest, s_axis_tlast, s_axis_tuser, s_axis_tdata};
    entry_taken <= s_axis_tvalid;
  end

  assign entry_valid = entry_taken && !entry_spent;

  // The skid entry always holds the older beat.
  assign head = skid_valid ? skid : entry;
  assign head_valid = skid_valid || entry_valid;

  always_comb begin
    skid_valid_next = skid_valid && !pop;
    entry_spent_next = entry_spent || (pop && !skid_valid);
    if (s_axis_tready) begin
      entry_spent_next = 1'b0;
      if (!skid_valid) begin
        skid_valid_next = entry_valid && !pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_spent <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      entry_spent <= entry_spent_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= entry;
  end

  // Ready is set a cycle ahead as if this cycle brings a beat, so it depends
  // on registers only. It is set while at most one entry can be full at the
  // next edge.
  assign room = !head_valid || pop || (!s_axis_tready && !(entry_valid && skid_valid));

  // Ready falls one edge before the core enters reset.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= accepting && !mbist_en && room;
    end
  end

  // credit counters
  logic [DEST_W-1:0]            head_dest;
  logic                         head_absent;
  logic [NUM_SLICES-1:0]        head_select;
  logic [NUM_SLICES-1:0]        has_credit;
  logic [NUM_SLICES-1:0]        returned;
  logic [2:0]                   credit [NUM_SLICES];
  logic                         credits_full;
  logic                         send;

  assign head_dest = head[BEAT_W-1 -: DEST_W];
  assign head_absent = {1'b0, head_dest} >= (DEST_W + 1)'(NUM_SLICES);

  always_comb begin
    credits_full = 1'b1;
    for (int i = 0; i < NUM_SLICES; i++) begin
      head_select[i] = head_dest == DEST_W'(i);
      has_credit[i] = credit[i] != 3'd0;
      credits_full = credits_full && credit[i] == 3'(IN_CREDITS);
    end
  end

  assign pop = head_valid && (head_absent || |(head_select & has_credit));
  assign send = pop && !head_absent;
  assign drop = pop && head_absent;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      if (!core_rst_n) begin
        credit[i] <= 3'd0;
      end else begin
        credit[i] <= credit[i] + 3'(returned[i]) - 3'(send && head_select[i]);
      end
    end
  end

  // ingress enable
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      accepting <= 1'b0;
    end else if (credits_full && cfg_loaded) begin
      accepting <= 1'b1;
    end
  end

  // forward spine stages
  logic [IN_DATA_W-1:0]  stage_data [PAIRS];
  logic [IN_USER_W-1:0]  stage_user [PAIRS];
  logic                  stage_last [PAIRS];
  logic [NUM_SLICES-1:0] stage_valid [PAIRS];
  logic [SIDE_W-1:0]     stage_side [PAIRS];
  logic                  stage_rst_n [PAIRS];

  always_ff @(posedge clk) begin
    stage_data[0] <= head[IN_DATA_W-1:0];
    stage_user[0] <= head[IN_DATA_W +: IN_USER_W];
    stage_last[0] <= head[IN_DATA_W + IN_USER_W];
    stage_side[0] <= side;
    stage_rst_n[0] <= core_rst_n;
    for (int k = 1; k < PAIRS; k++) begin
      stage_data[k] <= stage_data[k-1];
      stage_user[k] <= stage_user[k-1];
      stage_last[k] <= stage_last[k-1];
      stage_side[k] <= stage_side[k-1];
      stage_rst_n[k] <= stage_rst_n[k-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int i = 0; i < NUM_SLICES; i++) begin
        if (!core_rst_n || pair_of(i) < k) begin
          stage_valid[k][i] <= 1'b0;
        end else if (k == 0) begin
          stage_valid[k][i] <= send && head_select[i];
        end else begin
          stage_valid[k][i] <= stage_valid[(k + PAIRS - 1) % PAIRS][i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      slice_rst_n[i] = stage_rst_n[pair_of(i)];
      slice_valid[i] = stage_valid[pair_of(i)][i];
      slice_data[i] = stage_data[pair_of(i)];
      slice_user[i] = stage_user[pair_of(i)];
      slice_last[i] = stage_last[pair_of(i)];
      slice_side[i] = stage_side[pair_of(i)];
    end
  end

  // return spine stages
  logic [NUM_SLICES-1:0][RETURN_W-1:0] back [PAIRS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int i = 0; i < NUM_SLICES; i++) begin
        if (pair_of(i) == k) begin
          back[k][i] <= {slice_bist_fail[i], slice_bad[i], slice_credit[i]};
        end else if (pair_of(i) > k) begin
          back[k][i] <= back[(k + 1) % PAIRS][i];
        end else begin
          back[k][i] <= '0;
        end
      end
    end
  end

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_return
    assign returned[i] = back[0][i][0];
    assign stat_bad[i] = back[0][i][1];
    assign bist_fail[i] = back[0][i][RETURN_W-1:2];
  end

endmodule
