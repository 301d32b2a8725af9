module gse_drain_spine
  import gse_pkg::*;
#(
  parameter int ROW_SLICES = 4,
  parameter int PAIRS = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [ROW_SLICES-1:0]                     dr_req,
  input  logic [ROW_SLICES-1:0]                     dr_valid,
  input  logic [ROW_SLICES-1:0][DRAIN_DATA_W-1:0]   dr_data,
  input  logic [ROW_SLICES-1:0][DRAIN_USER_W-1:0]   dr_user,
  input  logic [ROW_SLICES-1:0]                     dr_last,
  output logic [ROW_SLICES-1:0]                     dr_grant,
  output logic [ROW_SLICES-1:0]                     dr_credit,

  output logic [ROW_SLICES-1:0]                     req_seen,
  input  logic [ROW_SLICES-1:0]                     grant,
  input  logic [ROW_SLICES-1:0]                     credit,

  output logic                                      beat_valid,
  output logic [DRAIN_DATA_W-1:0]                   beat_data,
  output logic [DRAIN_USER_W-1:0]                   beat_user,
  output logic                                      beat_last
);

  localparam int BEAT_W = DRAIN_DATA_W + DRAIN_USER_W + 1;

  // row bus merge towards the east
  logic [BEAT_W-1:0] merged [PAIRS];
  logic              merged_valid [PAIRS];
  logic [BEAT_W-1:0] local_beat [PAIRS];
  logic              local_valid [PAIRS];

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      local_beat[k] = '0;
      local_valid[k] = 1'b0;
      for (int j = 0; j < ROW_SLICES; j++) begin
        if (j / 2 == k) begin
          local_beat[k] = local_beat[k] | {dr_last[j], dr_user[j], dr_data[j]};
          local_valid[k] = local_valid[k] | dr_valid[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    merged[0] <= local_beat[0];
    for (int k = 1; k < PAIRS; k++) begin
      merged[k] <= merged[k-1] | local_beat[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        merged_valid[k] <= 1'b0;
      end
    end else begin
      merged_valid[0] <= local_valid[0];
      for (int k = 1; k < PAIRS; k++) begin
        merged_valid[k] <= merged_valid[k-1] | local_valid[k];
      end
    end
  end

  assign beat_valid = merged_valid[PAIRS-1];
  assign beat_data = merged[PAIRS-1][DRAIN_DATA_W-1:0];
  assign beat_user = merged[PAIRS-1][DRAIN_DATA_W +: DRAIN_USER_W];
  assign beat_last = merged[PAIRS-1][BEAT_W-1];

  // Request, grant and credit pass as many stages as the slice's beats, so the
  // arbiter sees each request as of the beat that arrives with it.
  for (genvar j = 0; j < ROW_SLICES; j++) begin : g_slice
    localparam int DELAY = PAIRS - j / 2;

    logic [DELAY-1:0] req_line;
    logic [DELAY-1:0] grant_line;
    logic [DELAY-1:0] credit_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_line <= '0;
        grant_line <= '0;
        credit_line <= '0;
      end else begin
        req_line <= DELAY'({req_line, dr_req[j]});
        grant_line <= DELAY'({grant_line, grant[j]});
        credit_line <= DELAY'({credit_line, credit[j]});
      end
    end

    assign req_seen[j] = req_line[DELAY-1];
    assign dr_grant[j] = grant_line[DELAY-1];
    assign dr_credit[j] = credit_line[DELAY-1];
  end

endmodule
