module gse_splat_weight
  import gse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     splat_valid,
  input  logic [3:0]               splat_in_tile,
  input  logic [3:0][5:0]          splat_addr,
  input  logic [7:0]               splat_depth,
  input  logic [29:0]              splat_color,
  input  logic [1:0]               tap_parity,
  input  logic [5:0]               tap_frac_x,
  input  logic [5:0]               tap_frac_y,
  input  logic [MIN_WEIGHT_W-1:0]  min_weight,

  // kept taps, one per lane
  output logic [3:0]               tap_valid,
  output logic [3:0][5:0]          tap_addr,
  output logic [3:0][2:0][10:0]    tap_term,
  output logic [3:0][12:0]         tap_weight,

  output logic                     busy
);

  typedef struct packed {
    logic [3:0]      in_tile;
    logic [3:0][5:0] addr;
    logic [29:0]     color;
  } side_t;

  logic [3:0]        exp_index;
  logic [9:0]        exp_mantissa;

  // bilinear factors of each lane's tap, fx or 64 - fx and fy or 64 - fy, in 0..64
  logic              depth_valid;
  logic [3:0][9:0]   depth_weight;
  logic [3:0][6:0]   depth_factor_x;
  logic [3:0][6:0]   depth_factor_y;
  side_t             depth_side;

  logic              column_valid;
  logic [3:0][15:0]  column_weight;
  logic [3:0][6:0]   column_factor_y;
  side_t             column_side;

  logic              weight_valid;
  logic [3:0][12:0]  weight;
  logic [3:0]        weight_in_tile;
  logic [3:0][5:0]   weight_addr;
  logic [3:0][29:0]  weight_color;

  // channel products split by pixel = 32 high + low, added in the next stage
  logic              part_valid;
  logic [3:0]        part_keep;
  logic [3:0][5:0]   part_addr;
  logic [3:0][12:0]  part_weight;
  logic [3:0][2:0][17:0] part_low;
  logic [3:0][2:0][17:0] part_high;

  logic              term_valid;
  logic [3:0]        term_keep;

  // 1023 x 2^(-k/16), rounded
  assign exp_index = splat_depth[3:0];

  always_comb begin
    case (exp_index)
      4'd0: exp_mantissa = 10'd1023;
      4'd1: exp_mantissa = 10'd980;
      4'd2: exp_mantissa = 10'd938;
      4'd3: exp_mantissa = 10'd898;
      4'd4: exp_mantissa = 10'd860;
      4'd5: exp_mantissa = 10'd824;
      4'd6: exp_mantissa = 10'd789;
      4'd7: exp_mantissa = 10'd755;
      4'd8: exp_mantissa = 10'd723;
      4'd9: exp_mantissa = 10'd693;
      4'd10: exp_mantissa = 10'd663;
      4'd11: exp_mantissa = 10'd635;
      4'd12: exp_mantissa = 10'd608;
      4'd13: exp_mantissa = 10'd582;
      4'd14: exp_mantissa = 10'd558;
      default: exp_mantissa = 10'd534;
    endcase
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_valid <= 1'b0;
      column_valid <= 1'b0;
      weight_valid <= 1'b0;
      part_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      depth_valid <= splat_valid;
      column_valid <= depth_valid;
      weight_valid <= column_valid;
      part_valid <= weight_valid;
      term_valid <= part_valid;
    end
  end

  // depth weight e, one copy for each lane, and the factors of tap l ^ parity for lane l
  always_ff @(posedge clk) begin
    depth_side <= {splat_in_tile, splat_addr, splat_color};
  end

  for (genvar l = 0; l < 4; l++) begin : gen_factor
    logic [1:0] tap;
    assign tap = 2'(l) ^ tap_parity;
    (* keep *) always_ff @(posedge clk) begin
      depth_weight[l] <= exp_mantissa >> splat_depth[7:4];
    end
    always_ff @(posedge clk) begin
      depth_factor_x[l] <= tap[0] ? {1'b0, tap_frac_x} : 7'd64 - {1'b0, tap_frac_x};
      depth_factor_y[l] <= tap[1] ? {1'b0, tap_frac_y} : 7'd64 - {1'b0, tap_frac_y};
    end
  end

  // e (64 - fx) or e fx
  for (genvar l = 0; l < 4; l++) begin : gen_column
    always_ff @(posedge clk) begin
      column_weight[l] <= {6'd0, depth_weight[l]} * {9'd0, depth_factor_x[l]};
      column_factor_y[l] <= depth_factor_y[l];
    end
  end

  always_ff @(posedge clk) begin
    column_side <= depth_side;
  end

  // e b, then rounding drops the low nine bits
  for (genvar l = 0; l < 4; l++) begin : gen_weight
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    assign rounded = {6'd0, column_weight[l]} * {15'd0, column_factor_y[l]} + 22'd256;
    always_ff @(posedge clk) begin
      weight[l] <= rounded[21:9];
    end
  end

  always_ff @(posedge clk) begin
    weight_in_tile <= column_side.in_tile;
    weight_addr <= column_side.addr;
  end

  // one copy of the colour for each lane, kept apart so that synthesis keeps them
  for (genvar l = 0; l < 4; l++) begin : gen_color
    (* keep *) always_ff @(posedge clk) begin
      weight_color[l] <= column_side.color;
    end
  end

  // minimum weight and the two halves of each channel product; w p + 2048 stays below 2^23
  for (genvar l = 0; l < 4; l++) begin : gen_part
    always_ff @(posedge clk) begin
      part_keep[l] <= weight_in_tile[l] && (weight[l] >= min_weight);
    end
    for (genvar c = 0; c < 3; c++) begin : gen_channel
      logic [9:0] pixel;
      assign pixel = weight_color[l][10 * c +: 10];
      always_ff @(posedge clk) begin
        part_low[l][c] <= {5'd0, weight[l]} * {13'd0, pixel[4:0]} + 18'd2048;
        part_high[l][c] <= {5'd0, weight[l]} * {13'd0, pixel[9:5]};
      end
    end
  end

  always_ff @(posedge clk) begin
    part_addr <= weight_addr;
    part_weight <= weight;
  end

  // channel terms; rounding drops the low twelve bits
  for (genvar l = 0; l < 4; l++) begin : gen_term
    for (genvar c = 0; c < 3; c++) begin : gen_channel
      /* verilator lint_off UNUSEDSIGNAL */
      logic [22:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      assign product = {5'd0, part_low[l][c]} + {part_high[l][c], 5'd0};
      always_ff @(posedge clk) begin
        tap_term[l][c] <= product[22:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    term_keep <= part_keep;
    tap_addr <= part_addr;
    tap_weight <= part_weight;
  end

  assign tap_valid = {4{term_valid}} & term_keep;
  assign busy = depth_valid || column_valid || weight_valid || part_valid || term_valid;

endmodule
