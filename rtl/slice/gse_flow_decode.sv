module gse_flow_decode
  import gse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // records
  input  logic                     rec_valid,
  input  logic                     rec_splat,
  input  logic signed [5:0]        rec_base_x,
  input  logic signed [5:0]        rec_base_y,
  input  logic signed [15:0]       rec_dx,
  input  logic signed [15:0]       rec_dy,
  input  logic [8:0]               rec_mask,
  input  logic [7:0]               rec_depth,
  input  logic [29:0]              rec_color,
  input  logic [3:0]               rec_out_x,
  input  logic [3:0]               rec_out_y,
  input  logic [DEPTH_BIAS_W-1:0]  depth_bias,

  // sample taps, one per source bank
  output logic                     tap_read,
  output logic [3:0][7:0]          tap_addr,
  output logic                     sample_valid,
  output logic                     sample_hole,
  output logic [8:0]               sample_mask,
  output logic [3:0]               sample_out_x,
  output logic [3:0]               sample_out_y,

  // splat taps, one per parity lane
  output logic                     splat_valid,
  output logic [3:0]               splat_in_tile,
  output logic [3:0][5:0]          splat_addr,
  output logic [7:0]               splat_depth,
  output logic [29:0]              splat_color,

  // position within the pixel, and the parity of tap 0
  output logic [1:0]               tap_parity,
  output logic [5:0]               tap_frac_x,
  output logic [5:0]               tap_frac_y,

  output logic                     busy
);

  logic signed [16:0] pos_x;
  logic signed [16:0] pos_y;
  logic signed [10:0] int_x;
  logic signed [10:0] int_y;
  logic [5:0]         frac_x;
  logic [5:0]         frac_y;
  logic signed [10:0] next_x;
  logic signed [10:0] next_y;
  logic               inside_x;
  logic               inside_y;
  logic signed [9:0]  biased_depth;
  logic [7:0]         clamped_depth;
  logic [3:0][7:0]    bank_addr;
  logic [3:0]         lane_in_tile;
  logic [3:0][5:0]    lane_addr;

  // position, integer and fraction
  assign pos_x = 17'(signed'({rec_base_x, 6'd0})) + 17'(rec_dx);
  assign pos_y = 17'(signed'({rec_base_y, 6'd0})) + 17'(rec_dy);
  assign int_x = pos_x[16:6];
  assign int_y = pos_y[16:6];
  assign frac_x = pos_x[5:0];
  assign frac_y = pos_y[5:0];
  assign next_x = int_x + 11'sd1;
  assign next_y = int_y + 11'sd1;

  // window bounds, counting only taps of non-zero weight
  assign inside_x = (int_x[10:5] == 6'd0) && !(int_x[4:0] == 5'd31 && frac_x != 6'd0);
  assign inside_y = (int_y[10:5] == 6'd0) && !(int_y[4:0] == 5'd31 && frac_y != 6'd0);

  // bank b holds tap b ^ parity; addresses wrap, which only zero-weight taps can reach
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [3:0] column;
    logic [3:0] row;
    assign column = int_x[4:1] + {3'd0, int_x[0] && b % 2 == 0};
    assign row = int_y[4:1] + {3'd0, int_y[0] && b / 2 == 0};
    assign bank_addr[b] = {row, column};
  end

  // lane l takes tap l ^ parity
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    // bit 0 of a tap position is the lane parity
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [10:0] tap_x;
    logic signed [10:0] tap_y;
    /* verilator lint_on UNUSEDSIGNAL */
    assign tap_x = ((l % 2 == 1) ^ int_x[0]) ? next_x : int_x;
    assign tap_y = ((l / 2 == 1) ^ int_y[0]) ? next_y : int_y;
    assign lane_in_tile[l] = (tap_x[10:4] == 7'd0) && (tap_y[10:4] == 7'd0);
    assign lane_addr[l] = {tap_y[3:1], tap_x[3:1]};
  end

  // depth with bias, clamped to 0..255
  assign biased_depth = signed'({2'd0, rec_depth}) + 10'(signed'(depth_bias));
  assign clamped_depth = biased_depth[9] ? 8'd0 : (biased_depth[8] ? 8'd255 : biased_depth[7:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_read <= 1'b0;
      splat_valid <= 1'b0;
    end else begin
      tap_read <= rec_valid && !rec_splat;
      splat_valid <= rec_valid && rec_splat;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr <= bank_addr;
    sample_hole <= !(inside_x && inside_y);
    sample_mask <= rec_mask;
    sample_out_x <= rec_out_x;
    sample_out_y <= rec_out_y;
    splat_in_tile <= lane_in_tile;
    splat_addr <= lane_addr;
    splat_depth <= clamped_depth;
    splat_color <= rec_color;
    tap_parity <= {int_y[0], int_x[0]};
    tap_frac_x <= frac_x;
    tap_frac_y <= frac_y;
  end

  assign sample_valid = tap_read;
  assign busy = tap_read || splat_valid;

endmodule
