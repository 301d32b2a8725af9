module gse_normalizer
  import gse_pkg::*;
#(
  parameter int SLICES = NUM_SLICES,
  parameter int BASE = 0,
  parameter int CAPACITY = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [SLICES-1:0]                req_seen,
  output logic [SLICES-1:0]                grant,
  output logic [SLICES-1:0]                credit,
  input  logic                             space_return,

  input  logic                             beat_valid,
  input  logic [DRAIN_DATA_W-1:0]          beat_data,
  input  logic [DRAIN_USER_W-1:0]          beat_user,
  input  logic                             beat_last,

  output logic                             out_valid,
  output logic [1:0][30:0]                 out_pixels,
  output logic [DRAIN_USER_W-1:0]          out_user,
  output logic [DEST_W-1:0]                out_dest,
  output logic                             out_last
);

  // drain arbitration over the slices served
  logic              busy;
  logic [DEST_W-1:0] owner;
  logic [7:0]        sent;
  logic [5:0]        space;
  logic              issue;
  logic [DEST_W-1:0] pick;
  logic              pick_valid;
  logic              last_seen;

  // round-robin pick
  always_comb begin
    pick = owner;
    pick_valid = 1'b0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (req_seen[(int'(owner) + offset) % SLICES]) begin
        pick = DEST_W'((int'(owner) + offset) % SLICES);
        pick_valid = 1'b1;
      end
    end
  end

  assign issue = busy && sent != 8'(DRAIN_BEATS) && space != 6'd0;
  assign last_seen = beat_valid && beat_last;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      grant[i] = busy && owner == DEST_W'(i);
      credit[i] = issue && owner == DEST_W'(i);
    end
  end

  // A new grant waits one cycle after the last beat, so the owner's request is
  // seen as of that beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      owner <= DEST_W'(SLICES - 1);
      sent <= 8'd0;
    end else if (!busy) begin
      if (pick_valid) begin
        busy <= 1'b1;
        owner <= pick;
        sent <= 8'd0;
      end
    end else begin
      if (issue) begin
        sent <= sent + 8'd1;
      end
      if (last_seen) begin
        busy <= 1'b0;
      end
    end
  end

  // Credits reserve room in the egress buffer, so the pipeline never stalls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 6'(CAPACITY);
    end else begin
      space <= space - 6'(issue) + (space_return ? 6'd4 : 6'd0);
    end
  end

  // tile attributes along the pipeline
  localparam int LATENCY = 6;

  logic                    valid_s [1:LATENCY];
  logic [DRAIN_USER_W-1:0] user_s [1:LATENCY];
  logic [DEST_W-1:0]       dest_s [1:LATENCY];
  logic                    last_s [1:LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LATENCY; s++) begin
        valid_s[s] <= 1'b0;
      end
    end else begin
      valid_s[1] <= beat_valid;
      for (int s = 2; s <= LATENCY; s++) begin
        valid_s[s] <= valid_s[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    user_s[1] <= beat_user;
    dest_s[1] <= DEST_W'(BASE + int'(owner));
    last_s[1] <= last_seen;
    for (int s = 2; s <= LATENCY; s++) begin
      user_s[s] <= user_s[s-1];
      dest_s[s] <= dest_s[s-1];
      last_s[s] <= last_s[s-1];
    end
  end

  // two pixels per beat
  for (genvar p = 0; p < 2; p++) begin : g_pixel
    logic [2:0][CHANNEL_SUM_W-1:0] sum;
    logic [WEIGHT_SUM_W-1:0]       weight;

    assign sum = beat_data[DRAIN_PIXEL_W*p +: 3*CHANNEL_SUM_W];
    assign weight = beat_data[DRAIN_PIXEL_W*p + 3*CHANNEL_SUM_W +: WEIGHT_SUM_W];

    gse_norm_pixel u_pixel (
      .clk       (clk),
      .sum       (sum),
      .weight    (weight),
      .sample    (!beat_user[7]),
      .sample_s4 (!user_s[4][7]),
      .sample_s6 (!user_s[6][7]),
      .bad_s6    (user_s[6][6]),
      .pixel     (out_pixels[p])
    );
  end

  assign out_valid = valid_s[LATENCY];
  assign out_user = user_s[LATENCY];
  assign out_dest = dest_s[LATENCY];
  assign out_last = last_s[LATENCY];

endmodule
