module gse_egress
  import gse_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int STREAMS = 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [STREAMS-1:0]                 in_valid,
  input  logic [STREAMS-1:0][1:0][30:0]      in_pixels,
  input  logic [STREAMS-1:0][DRAIN_USER_W-1:0] in_user,
  input  logic [STREAMS-1:0][DEST_W-1:0]     in_dest,
  input  logic [STREAMS-1:0]                 in_last,
  output logic [STREAMS-1:0]                 space_return,

  output logic [OUT_DATA_W-1:0]              m_axis_tdata,
  output logic                               m_axis_tvalid,
  input  logic                               m_axis_tready,
  output logic                               m_axis_tlast,
  output logic [DEST_W-1:0]                  m_axis_tdest,
  output logic [OUT_USER_W-1:0]              m_axis_tuser
);

  localparam int QUARTER_W = 62;
  localparam int BEAT_W = 4 * QUARTER_W + OUT_USER_W + DEST_W + 1;

  logic [STREAMS-1:0]              waiting;
  logic [STREAMS-1:0][BEAT_W-1:0]  head;
  logic [STREAMS-1:0]              pop;

  // one buffer of whole output beats per stream, written a quarter at a time
  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    logic [1:0]        quarter;
    logic [2:0]        write_index;
    logic [2:0]        read_index;
    logic [3:0]        count;
    logic              complete;
    logic [BEAT_W-1:0] beat [DEPTH];

    assign complete = in_valid[n] && quarter == 2'd3;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      for (genvar q = 0; q < 4; q++) begin : g_quarter
        logic                 gated_clk;
        logic [QUARTER_W-1:0] pixels;

        // Every gate is open while the core is in reset.
        gse_clock_gate u_gate (
          .clk         (clk),
          .enable      ((in_valid[n] && write_index == 3'(e) && quarter == 2'(q)) || !rst_n),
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
        write_index <= 3'd0;
        read_index <= 3'd0;
        count <= 4'd0;
      end else begin
        if (in_valid[n]) begin
          quarter <= quarter + 2'd1;
        end
        if (complete) begin
          write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
        end
        if (pop[n]) begin
          read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
        end
        count <= count + 4'(complete) - 4'(pop[n]);
      end
    end

    assign waiting[n] = count != 4'd0;
    assign head[n] = beat[read_index];
  end

  // streams take turns when both have a beat
  logic [STREAMS-1:0] choice;

  if (STREAMS == 1) begin : g_single
    assign choice = waiting;
  end else begin : g_pair
    logic [1:0] previous;

    assign choice = (waiting == 2'b11) ? ~previous : waiting;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        previous <= 2'b10;
      end else if (|pop) begin
        previous <= pop;
      end
    end
  end

  // The output register loads straight from the buffers, so m_axis_tready only
  // reaches registers.
  logic [BEAT_W-1:0] out;
  logic [BEAT_W-1:0] chosen;
  logic              take;

  always_comb begin
    chosen = '0;
    for (int n = 0; n < STREAMS; n++) begin
      chosen = chosen | (choice[n] ? head[n] : '0);
    end
  end

  assign take = !m_axis_tvalid || m_axis_tready;
  assign pop = take ? choice : '0;
  assign space_return = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (take) begin
      m_axis_tvalid <= |waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (take && |waiting) begin
      out <= chosen;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      m_axis_tdata[32*k +: 32] = {1'b0, out[31*k +: 31]};
    end
  end

  assign m_axis_tuser = out[4*QUARTER_W +: OUT_USER_W];
  assign m_axis_tdest = out[4*QUARTER_W + OUT_USER_W +: DEST_W];
  assign m_axis_tlast = out[BEAT_W-1];

endmodule
