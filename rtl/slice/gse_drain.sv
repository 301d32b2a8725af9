module gse_drain
  import gse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // finished tile
  input  logic                     drain_start,
  input  logic [DRAIN_USER_W-1:0]  drain_user,
  output logic                     drain_done,

  // drain port
  output logic                     dr_req,
  input  logic                     dr_grant,
  input  logic                     dr_credit,
  output logic                     dr_valid,
  output logic [DRAIN_DATA_W-1:0]  dr_data,
  output logic [DRAIN_USER_W-1:0]  dr_user,
  output logic                     dr_last,

  // entry reads, each clearing its entry
  output logic                     drain_active,
  output logic                     drain_read,
  output logic                     drain_pair,
  output logic [5:0]               drain_addr,
  input  logic [3:0][63:0]         ab_read_data,
  input  logic [3:0][45:0]         nb_read_data
);

  logic                    grant_q;
  logic                    grant_prev;
  logic                    credit_q;
  logic                    waiting;
  logic                    active;
  logic [6:0]              beat;
  logic [7:0]              credits;
  logic [DRAIN_USER_W-1:0] tile_user;
  logic                    tile_bad;

  logic                    fetch_valid;
  logic                    fetch_last;
  logic                    fetch_pair;
  logic                    fetch_half;
  logic [DRAIN_DATA_W-1:0] fetch_data;

  // beat i holds pixels 2i and 2i + 1: row i / 8, lanes of that row's parity
  assign drain_active = active;
  assign drain_read = active && credits != 8'd0;
  assign drain_pair = beat[3];
  assign drain_addr = {beat[6:4], beat[2:0]};
  assign tile_bad = tile_user[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      grant_prev <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      grant_q <= dr_grant;
      grant_prev <= grant_q;
      credit_q <= dr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      active <= 1'b0;
      beat <= 7'd0;
      credits <= 8'd0;
      dr_req <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      if (drain_start) begin
        waiting <= 1'b1;
        dr_req <= 1'b1;
      end
      if (waiting && grant_q && !grant_prev) begin
        waiting <= 1'b0;
        active <= 1'b1;
        beat <= 7'd0;
      end
      credits <= credits + 8'(credit_q) - 8'(drain_read);
      if (drain_read) begin
        beat <= beat + 7'd1;
      end
      if (drain_read && beat == 7'(DRAIN_BEATS - 1)) begin
        active <= 1'b0;
      end
      fetch_valid <= drain_read;
      fetch_last <= drain_read && beat == 7'(DRAIN_BEATS - 1);
      if (dr_valid && dr_last) begin
        dr_req <= 1'b0;
      end
      drain_done <= dr_valid && dr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      tile_user <= drain_user;
    end
  end

  always_ff @(posedge clk) begin
    fetch_pair <= beat[3];
    fetch_half <= beat[0];
  end

  for (genvar p = 0; p < 2; p++) begin : gen_pixel
    // bit 63 of an accumulation word is unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] channels;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [45:0] weights;
    assign channels = fetch_pair ? ab_read_data[2 + p] : ab_read_data[p];
    assign weights = fetch_pair ? nb_read_data[2 + p] : nb_read_data[p];
    assign fetch_data[DRAIN_PIXEL_W * p +: 3 * CHANNEL_SUM_W] = channels[3 * CHANNEL_SUM_W - 1:0];
    assign fetch_data[DRAIN_PIXEL_W * p + 3 * CHANNEL_SUM_W +: WEIGHT_SUM_W] = fetch_half ? weights[2 * WEIGHT_SUM_W - 1:WEIGHT_SUM_W] : weights[WEIGHT_SUM_W - 1:0];
  end

  // outputs are zero between beats so that the top can merge a row with OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_data <= '0;
      dr_user <= '0;
      dr_last <= 1'b0;
    end else begin
      dr_valid <= fetch_valid;
      dr_data <= (fetch_valid && !tile_bad) ? fetch_data : '0;
      dr_user <= fetch_valid ? tile_user : '0;
      dr_last <= fetch_last;
    end
  end

endmodule
