module gse_egress
  import gse_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [1:0]                       in_valid,
  input  logic [1:0][1:0][30:0]            in_pixels,
  input  logic [1:0][DRAIN_USER_W-1:0]     in_user,
  input  logic [1:0][DEST_W-1:0]           in_dest,
  input  logic [1:0]                       in_last,
  output logic [1:0]                       space_return,

  output logic [OUT_DATA_W-1:0]            m_axis_tdata,
  output logic                             m_axis_tvalid,
  input  logic                             m_axis_tready,
  output logic                             m_axis_tlast,
  output logic [DEST_W-1:0]                m_axis_tdest,
  output logic [OUT_USER_W-1:0]            m_axis_tuser
);

  localparam int QUARTER_W = 62;
  localparam int BEAT_W = 4 * QUARTER_W + OUT_USER_W + DEST_W + 1;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [1:0]              waiting;
  logic [1:0][BEAT_W-1:0]  head;
  logic [1:0]              pop;

  // one buffer of whole output beats per row, written a quarter at a time
  for (genvar n = 0; n < 2; n++) begin : g_stream
    logic [1:0]         quarter;
    logic [INDEX_W-1:0] write_index;
    logic [INDEX_W-1:0] read_index;
    logic [INDEX_W:0]   count;
    logic               complete;
    logic [BEAT_W-1:0]  beat [DEPTH];

    assign complete = in_valid[n] && quarter == 2'd3;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      for (genvar q = 0; q < 4; q++) begin : g_quarter
        logic                 gated_clk;
        logic [QUARTER_W-1:0] pixels;

        // Every gate is open while the core is in reset.
        gse_clock_gate u_gate (
          .clk         (clk),
          .enable      ((in_valid[n] && write_index == INDEX_W'(e) && quarter == 2'(q)) || !rst_n),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          pixels <= in_pixels[n];
        end
      end

      logic [OUT_USER_W+DEST_W:0] tile;

      always_ff @(posedge g_quarter[3].gated_clk) begin
        tile <= {in_last[n], in_dest[n], in_user[n]};
      end

      assign beat[e] = {tile, g_quarter[3].pixels, g_quarter[2].pixels, g_quarter[1].pixels, g_quarter[0].pixels};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarter <= 2'd0;
        write_index <= '0;
        read_index <= '0;
        count <= '0;
      end else begin
        if (in_valid[n]) begin
          quarter <= quarter + 2'd1;
        end
        if (complete) begin
          write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        if (pop[n]) begin
          read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
        count <= count + (INDEX_W + 1)'(complete) - (INDEX_W + 1)'(pop[n]);
      end
    end

    assign waiting[n] = count != '0;
    assign head[n] = beat[read_index];
  end

  // rows take turns when both have a beat
  logic [1:0] choice;
  logic [1:0] previous;

  assign choice = (waiting == 2'b11) ? ~previous : waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= 2'b10;
    end else if (|pop) begin
      previous <= pop;
    end
  end

  logic [BEAT_W-1:0] chosen;

  assign chosen = choice[0] ? head[0] : head[1];

  // Output skid of two entries. m_axis_tready only sets the taken register,
  // so a beat that left at the last edge is dropped one cycle later and the
  // spare entry is shown meanwhile.
  logic              taken;
  logic [BEAT_W-1:0] primary;
  logic [BEAT_W-1:0] spare;
  logic              primary_valid;
  logic              spare_valid;
  logic              front_valid;
  logic              back_valid;
  logic              fill;
  logic              primary_load;
  logic              spare_load;
  logic              primary_clk;
  logic              spare_clk;
  logic [BEAT_W-1:0] shown;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= m_axis_tvalid && m_axis_tready;
    end
  end

  assign front_valid = taken ? spare_valid : primary_valid;
  assign back_valid = !taken && spare_valid;
  assign fill = |waiting && !back_valid;
  assign pop = fill ? choice : 2'b00;
  assign space_return = pop;
  assign primary_load = taken || !primary_valid;
  assign spare_load = fill && front_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primary_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      primary_valid <= front_valid || fill;
      spare_valid <= back_valid || spare_load;
    end
  end

  gse_clock_gate u_primary_gate (
    .clk         (clk),
    .enable      (primary_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (primary_clk)
  );

  gse_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge primary_clk) begin
    primary <= (taken && spare_valid) ? spare : chosen;
  end

  always_ff @(posedge spare_clk) begin
    spare <= chosen;
  end

  // output ports
  assign m_axis_tvalid = front_valid;
  assign shown = taken ? spare : primary;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      m_axis_tdata[32*k +: 32] = {1'b0, shown[31*k +: 31]};
    end
  end

  assign m_axis_tuser = shown[4*QUARTER_W +: OUT_USER_W];
  assign m_axis_tdest = shown[4*QUARTER_W + OUT_USER_W +: DEST_W];
  assign m_axis_tlast = shown[BEAT_W-1];

endmodule
